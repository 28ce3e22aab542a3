# ==============================================================================
# cts.tcl -- clock trees and timing repair at SS and FF
# ==============================================================================

source flow/settings.tcl
source flow/load.tcl
suppress_message STA 1212
set_thread_count $threads

# ------------------------------------------------------------------------------
# Design at both corners
# ------------------------------------------------------------------------------

# The kit's FF views of XOR, XNOR and HA carry one arc more than the SS
# views, which is dropped with warning 1111, and each macro view is read
# once per corner (warning 1140).
suppress_message STA 1111
suppress_message STA 1140

define_corners slow fast
foreach corner {slow fast} kit_corner {SS FF} {
    foreach lib [concat [liberty_files $kit_corner $place_vts] $macro_libs] { read_liberty -corner $corner $lib }
}
read_db $build_dir/4_place.odb
set_parasitics
read_constraints func
set block [ord::get_db_block]

set_dont_use $dont_use
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# ------------------------------------------------------------------------------
# SRAM clock pins
# ------------------------------------------------------------------------------

# The tree builder gives macros a branch of their own, which clocks them well
# ahead of the registers, so their clock pins are taken off the net here and
# joined to the register tree once it is built.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
        if {$pin eq "NULL" || ![sta::is_clock $pin]} continue
        lappend macro_clocks [list $iterm [$iterm getNet]]
        $iterm disconnect
    }
}
if {[llength $macro_clocks] != 7} { fail "expected 7 SRAM clock pins, found [llength $macro_clocks]" }

# ------------------------------------------------------------------------------
# Spare flop clock pins
# ------------------------------------------------------------------------------

# Given to the builder, the 162 spare flops reshaped the ungated branch and
# spread the DFE output queue's registers to 55.5 ps of pair skew at FF. They
# are taken off here and hung on the nearest leaf once the tree is built, as
# sinks that the builder does not balance.
set spare_clocks {}
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    lappend spare_clocks [list $iterm [$iterm getNet]]
    $iterm disconnect
}
if {![llength $spare_clocks]} { fail "no spare flop clock pins found" }

# ------------------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------------------

# Clock wires are estimated with M5's 19 ohm/um in place of the platform's
# 51 ohm/um, which overstates routes on the clock layers M4 to M7.
set_wire_rc -clock -layer $cts_wire_layer

# The unit clock gates stay in place and each gets its own balanced subtree.
# The tree gets no non-default rules, to avoid the ODB-0445 stop that repair
# after the tree can meet on them.
clock_tree_synthesis -buf_list $cts_buffer -root_buf $cts_buffer \
    -sink_clustering_enable -repair_clock_nets -apply_ndr none

# ------------------------------------------------------------------------------
# Wide tree nets
# ------------------------------------------------------------------------------

# The builder can leave one buffer driving leaves spread over most of a
# branch's area: in run rel14-a one buffer of the capture branch drove 17
# leaves over about 30 by 60 um, their inputs saw 146 to 181 ps of
# estimated slew at SS against at most 109 ps elsewhere, and its registers
# were clocked up to 50 ps after others of the same branch at FF. Each
# tree net with a sink over cts_split_slew gets a second driver: the sinks
# are halved along the longer side of their bounding box, and each half is
# driven by a buffer of the tree's size at its centre, both fed from the
# first driver's input net.
set cts_split_slew 130
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set wide {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $cts_buffer || ![string match clkbuf_* [$inst getName]]} continue
    set output [$inst findITerm Y]
    set net [$output getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
    set worst 0.0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    if {$worst > $cts_split_slew} { lappend wide [list $inst $net $worst] }
}
set dbu [$block getDbUnitsPerMicron]
set split_count 0
foreach entry $wide {
    lassign $entry inst net worst
    set sinks {}
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [lrange [$iterm getAvgXY] 1 2] x y
        lappend sinks [list $iterm $x $y]
        lappend xs $x
        lappend ys $y
    }
    if {[llength $sinks] < 2} continue
    set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sorted [lsort -integer -index $index $sinks]
    set half [expr {[llength $sorted] / 2}]
    set first [lrange $sorted 0 [expr {$half - 1}]]
    set second [lrange $sorted $half end]

    set clone [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_split"]
    set clone_net [odb::dbNet_create $block "[$net getName]_split"]
    $clone_net setSigType CLOCK
    [$clone findITerm A] connect [[$inst findITerm A] getNet]
    [$clone findITerm Y] connect $clone_net
    foreach sink $second { [lindex $sink 0] disconnect; [lindex $sink 0] connect $clone_net }
    foreach {buffer group} [list $inst $first $clone $second] {
        set x 0
        set y 0
        foreach sink $group { incr x [lindex $sink 1]; incr y [lindex $sink 2] }
        $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
        $buffer setPlacementStatus PLACED
    }
    incr split_count
    puts [format "cts: %s drove %d sinks, %.1f ps of slew at worst; now %d and %d, behind %s and %s" \
        [$inst getName] [llength $sinks] $worst [llength $first] [llength $second] [$inst getName] [$clone getName]]
}
estimate_parasitics -placement
foreach entry $wide {
    set inst [lindex $entry 0]
    foreach buffer [list $inst [$block findInst "[$inst getName]_split"]] {
        set worst 0.0
        foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
            if {![$iterm isInputSignal]} continue
            set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            set worst [expr {max($worst, [get_property $pin slew_max])}]
        }
        puts [format "cts: %s now %.1f ps of slew at worst" [$buffer getName] $worst]
    }
}
puts "cts: $split_count wide tree nets split"

# Nets below a clock net through buffers only, so the gated branches are
# left out, each with its depth.
proc tree_nets {root} {
    set found {}
    set nets [list $root 0]
    while {[llength $nets]} {
        set nets [lassign $nets net depth]
        dict set found $net $depth
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] [expr {$depth + 1}] }
            }
        }
    }
    return $found
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc slow_arrival {iterm} {
    sta::worst_slack_cmd max
    set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    return [expr {1e12 * [lindex [dict values [lindex [dict values $times] 0]] 0]}]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Gated branches against the free tree
# ------------------------------------------------------------------------------

# The builder leaves the basis generator's branch one stage short of the
# others (seven stages from the pin against eight or nine), so its registers
# are clocked about 35 ps early at SS. Each branch whose mean register
# latency lies more than 10 ps before the latest branch gets a delay buffer
# ahead of its gate's CLK pin, of the size whose measured mean comes closest.
set register_clocks {}
foreach pin [sta::all_registers -clock_pins] { dict set register_clocks [lindex [sta::sta_to_db_pin $pin] 0] 1 }

proc branch_mean {net} {
    global register_clocks
    set times {}
    foreach branch_net [dict keys [tree_nets $net]] {
        foreach iterm [$branch_net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || [[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} continue
            if {![dict exists $register_clocks $iterm]} continue
            lappend times [slow_arrival $iterm]
        }
    }
    if {![llength $times]} { return "" }
    return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

proc gate_pins {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { set output $iterm }
        if {[[$iterm getMTerm] getName] eq "CLK"} { set clock $iterm }
    }
    return [list $clock $output]
}

set gates [lmap inst [$block getInsts] { expr {[string match ICG* [[$inst getMaster] getName]] ? $inst : [continue]} }]
set free_mean [branch_mean [[$block findBTerm core_clk] getNet]]
set target $free_mean
set branch_means {}
foreach gate $gates {
    set mean [branch_mean [[lindex [gate_pins $gate] 1] getNet]]
    if {$mean eq ""} { fail "no register below [$gate getName]" }
    dict set branch_means $gate $mean
    set target [expr {max($target, $mean)}]
    puts [format "cts: branch %s %.1f ps, free tree %.1f ps" [$gate getName] $mean $free_mean]
}

set delay_masters {BUFx2_ASAP7_75t_R BUFx4f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx16f_ASAP7_75t_R}
foreach gate $gates {
    set mean [dict get $branch_means $gate]
    if {$mean > $target - 10} continue
    lassign [gate_pins $gate] gate_clock gate_output
    set feed [$gate_clock getNet]
    lassign [$gate getLocation] x y

    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $delay_masters 0]] "[$gate getName]_clock_delay"]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set delay_net [odb::dbNet_create $block "[$gate getName]_delayed_clock"]
    $delay_net setSigType CLOCK
    foreach iterm [$buffer getITerms] {
        if {[$iterm isOutputSignal]} { $iterm connect $delay_net }
        if {[$iterm isInputSignal]} { $iterm connect $feed }
    }
    $gate_clock disconnect
    $gate_clock connect $delay_net

    set best [list "" $mean]
    foreach master $delay_masters {
        $buffer swapMaster [[ord::get_db] findMaster $master]
        estimate_parasitics -placement
        set trial [branch_mean [$gate_output getNet]]
        puts [format "cts: %s behind %s, %.1f ps against %.1f ps" [$gate getName] $master $trial $target]
        if {abs($trial - $target) < abs([lindex $best 1] - $target)} { set best [list $master $trial] }
    }
    if {[lindex $best 0] eq ""} {
        $gate_clock disconnect
        $gate_clock connect $feed
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $delay_net
        puts [format "cts: %s left as built, %.1f ps" [$gate getName] $mean]
    } else {
        $buffer swapMaster [[ord::get_db] findMaster [lindex $best 0]]
        puts [format "cts: %s kept behind %s, %.1f ps" [$gate getName] {*}$best]
    }
}
estimate_parasitics -placement
set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
set dbu [$block getDbUnitsPerMicron]

# Each SRAM gets a clock buffer of its own beside its clock pin, driven from
# the net of its register tree that clocks it closest to the registers
# within 40 um. The nearest leaf alone clocked a capture bank 150 ps after
# its packers, because their gated branch is the only tree in its channel,
# and hold repair then buffered every data pin. The buffer keeps the pin's
# load and wire off the register tree.
set buffer_master [[ord::get_db] findMaster $cts_buffer]
set banks {}
foreach entry $macro_clocks { dict lappend banks [[lindex $entry 0] getInst] $entry }
dict for {inst entries} $banks {
    lassign [lrange [[lindex $entries 0 0] getAvgXY] 1 2] x y
    set root [lindex $entries 0 1]
    if {![dict exists $latencies [$root getName]]} { fail "[$inst getName] is clocked by [$root getName], which is no clock" }
    set near {}
    dict for {pin corners} [dict get $latencies [$root getName]] {
        set iterm [lindex [sta::sta_to_db_pin $pin] 0]
        lassign [[$iterm getInst] getLocation] pin_x pin_y
        if {abs($pin_x - $x) + abs($pin_y - $y) < 40 * $dbu} { lappend near [expr {1e12 * [dict get $corners slow]}] }
    }
    if {![llength $near]} { fail "no register within 40 um of [$inst getName]" }
    set target [expr {[tcl::mathop::+ {*}$near] / [llength $near]}]

    # The nearest net of each depth is a candidate, and the four deepest
    # whose drivers switch at least 20 ps, about one buffer, before the
    # target are tried. Nets made for other SRAMs are left out.
    set nearest {}
    dict for {net depth} [tree_nets $root] {
        if {[string match *_clock [$net getName]]} continue
        set driver [net_driver $net]
        if {$driver eq ""} continue
        lassign [lrange [$driver getAvgXY] 1 2] net_x net_y
        set distance [expr {abs($net_x - $x) + abs($net_y - $y)}]
        if {![dict exists $nearest $depth] || $distance < [lindex [dict get $nearest $depth] 1]} {
            dict set nearest $depth [list $net $distance]
        }
    }
    set candidates {}
    dict for {depth candidate} $nearest {
        if {[slow_arrival [net_driver [lindex $candidate 0]]] < $target - 20} { lappend candidates [linsert $candidate end $depth] }
    }
    if {![llength $candidates]} { fail "no net of [$root getName] switches before the registers near [$inst getName]" }

    set buffer [odb::dbInst_create $block $buffer_master "[$inst getName]_clock_buffer"]
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    set macro_net [odb::dbNet_create $block "[$inst getName]_clock"]
    $macro_net setSigType CLOCK
    foreach iterm [$buffer getITerms] {
        if {[$iterm isOutputSignal]} { $iterm connect $macro_net }
        if {[$iterm isInputSignal]} { set buffer_input $iterm }
    }
    foreach entry $entries { [lindex $entry 0] connect $macro_net }

    set best ""
    foreach candidate [lrange $candidates end-3 end] {
        lassign $candidate net distance depth
        $buffer_input connect $net
        estimate_parasitics -placement
        set arrival [slow_arrival [lindex $entries 0 0]]
        puts [format "cts: %s from %s (depth %d, %.1f um), %.1f ps against %.1f ps" [$inst getName] \
            [$net getName] $depth [expr {double($distance) / $dbu}] $arrival $target]
        if {$best eq "" || abs($arrival - $target) < abs([lindex $best 1] - $target)} { set best [list $net $arrival] }
        $buffer_input disconnect
    }
    $buffer_input connect [lindex $best 0]
    puts [format "cts: %s kept on %s, %.1f ps" [$inst getName] [[lindex $best 0] getName] [lindex $best 1]]
}

# Each spare flop joins the nearest net of its clock's tree that already
# clocks registers, gated or not, by the distance to the net's driver. The
# ungated branch alone left some spares 114 um from a leaf, with an
# estimated 210 ps of slew at their clock pins.
proc clock_source {net} {
    for {set depth 0} {$depth < 100 && $net ne "NULL"} {incr depth} {
        if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
        set driver [net_driver $net]
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV)} $master]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } else {
            return ""
        }
    }
    return ""
}

set leaves {}
foreach net [$block getNets] {
    if {[string match *_clock [$net getName]]} continue
    set clocks_registers 0
    foreach iterm [$net getITerms] {
        if {[dict exists $register_clocks $iterm] && ![string match spare_* [[$iterm getInst] getName]]} { set clocks_registers 1 }
    }
    if {!$clocks_registers} continue
    set driver [net_driver $net]
    if {$driver eq ""} continue
    dict lappend leaves [clock_source $net] [list $net {*}[lrange [$driver getAvgXY] 1 2]]
}
foreach entry $spare_clocks {
    set source [[lindex $entry 1] getName]
    if {![dict exists $leaves $source]} { fail "no leaf net of $source for the spare flops" }
    set iterm [lindex $entry 0]
    lassign [[$iterm getInst] getLocation] x y
    set best ""
    foreach leaf [dict get $leaves $source] {
        lassign $leaf net net_x net_y
        set distance [expr {abs($net_x - $x) + abs($net_y - $y)}]
        if {$best eq "" || $distance < [lindex $best 1]} { set best [list $net $distance] }
    }
    $iterm connect [lindex $best 0]
}
puts "cts: [llength $spare_clocks] spare flop clock pins hung on the nearest leaves of their tree"

# ------------------------------------------------------------------------------
# Port budgets from the built tree
# ------------------------------------------------------------------------------

estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints func
check_constrained
write_stage $build_dir/5_1_tree.odb

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------

# As in placement, the test controls are released so that their nets are
# buffered too.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]

repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

detailed_placement
tee -quiet -variable text {check_placement -verbose}
puts $text
if {[regexp -nocase {violation|error} $text]} { fail "placement is not legal" }

write_stage $build_dir/5_cts.odb

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

estimate_parasitics -placement

set report $build_dir/reports/cts_timing.txt
file mkdir [file dirname $report]
set channel [open $report w]
foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts $channel [format "%-5s setup wns %8.1f ps  tns %10.1f ps  hold wns %8.1f ps" $corner \
        [expr {1e12 * [sta::worst_slack_scene $scene max]}] \
        [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}] \
        [expr {1e12 * [sta::worst_slack_scene $scene min]}]]
}
foreach corner {slow fast} {
    foreach clock {core_clk ring_clk} {
        puts $channel [format "%-5s %-8s mean register latency %6.1f ps" $corner $clock [mean_clock_arrival $clock $corner]]
    }
}
set hold_buffers [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] hold*]]
puts $channel "hold buffers $hold_buffers"
close $channel

foreach corner {slow fast} {
    report_clock_latency -scenes $corner -digits 1 >> $report
    report_clock_skew -setup -scenes $corner -digits 1 >> $report
    report_clock_skew -hold -scenes $corner -digits 1 >> $report
}
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay min -scenes fast -group_path_count 10 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -scenes fast -fields {slew cap fanout} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

puts [exec cat $report]
report_design_area
