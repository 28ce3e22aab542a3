# ==============================================================================
# eco_fix.tcl -- repair on a routing's own extraction
# ==============================================================================
#
# The ECO stage routes the whole design again after its repair, so the
# wires, and with them slack and slew, differ from those that it repaired.
# This stage times a routing with its own extraction, repairs what is
# left, and lays again only the nets that the repair changes; every other
# wire stays as it is. It runs twice, the second time on the first one's
# routing, because the repair times its changed nets without wires.

source flow/settings.tcl
source flow/load.tcl
source flow/clock_ports.tcl
source flow/router_rules.tcl
suppress_message STA 1212
suppress_message STA 1111
suppress_message STA 1140
set_thread_count $threads

# Load pins within this margin (percent) of the slew limit are split off
# behind a buffer, and the router may start again this often after a pin
# without access point.
set eco_fix_slew_margin    10
set eco_fix_route_attempts 6

set fix_in   [expr {[info exists ::env(FIX_IN)]   ? $::env(FIX_IN)   : "$build_dir/8_eco.odb"}]
set fix_spef [expr {[info exists ::env(FIX_SPEF)] ? $::env(FIX_SPEF) : "$build_dir/8_eco.spef"}]
set fix_out  [expr {[info exists ::env(FIX_OUT)]  ? $::env(FIX_OUT)  : "$build_dir/8_fix.odb"}]
set fix_name [expr {[info exists ::env(FIX_NAME)] ? $::env(FIX_NAME) : "eco_fix"}]

define_corners slow fast
foreach corner {slow fast} kit_corner {SS FF} {
    foreach lib [concat [liberty_files $kit_corner $place_vts] $macro_libs] { read_liberty -corner $corner $lib }
}
read_db $fix_in
set_parasitics
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach corner {slow fast} { read_spef -corner $corner $fix_spef }

set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_constraints func
check_constrained

proc slack_lines {label} {
    set lines [list $label]
    foreach corner {slow fast} {
        set scene [sta::find_scene $corner]
        lappend lines [format "%-5s setup wns %8.1f ps  tns %10.1f ps  hold wns %8.1f ps" $corner \
            [expr {1e12 * [sta::worst_slack_scene $scene max]}] \
            [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}] \
            [expr {1e12 * [sta::worst_slack_scene $scene min]}]]
    }
    return $lines
}

set report $build_dir/reports/${fix_name}_timing.txt
file mkdir [file dirname $report]
set lines [slack_lines "ECO routing, extracted"]

# ------------------------------------------------------------------------------
# Slew on the extracted wires
# ------------------------------------------------------------------------------

# The ECO stage's repair_design reported no slew pin left on the first
# routing's extraction, yet on its own routing two nets of 43 and 101 loads
# reached 349 ps at FF against the 320 ps limit, with 66 ps at their
# drivers (run rel14-c): the wire, not the driver, sets their slew. Here
# every load pin within the margin of the limit is found on the extracted
# wires, and the loads of each net so found move behind a new buffer at
# their centre, of the net driver's size. The global router follows every
# change from here on, so that it routes each net that the repair makes or
# changes.
set_dont_use $dont_use
global_route -start_incremental -allow_congestion

set pins_before {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set pins_before [$inst getName]/[[$iterm getMTerm] getName] [$net getName] }
    }
}
set slew_limit [expr {$eco_vt_slew_limit * (1.0 - $eco_fix_slew_margin / 100.0)}]
set_max_transition $slew_limit [current_design]
tee -quiet -variable text {report_check_types -max_slew -violators -digits 2}
set far_loads {}
set driver_pins {}
foreach line [split $text \n] {
    if {![regexp {^\s*(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+\s+\(VIOLATED\)\s*$} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        if {[get_ports -quiet $name] ne ""} continue
        fail "the slew report names $name, which is no pin of the design"
    }
    set iterm [lindex [sta::sta_to_db_pin $pin] 0]
    if {$iterm eq "" || $iterm eq "NULL"} { fail "the slew report's pin $name has no database pin" }
    if {![$iterm isInputSignal]} { lappend driver_pins $name; continue }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
    dict set far_loads [$net getName] $name $iterm
}
set split 0
dict for {name loads} $far_loads {
    set net [$block findNet $name]
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
    if {$driver eq ""} { fail "net $name, with loads over $slew_limit ps, has no cell driver" }
    set master [[$driver getInst] getMaster]
    if {![string match BUF* [$master getName]]} { set master [[ord::get_db] findMaster BUFx10_ASAP7_75t_L] }
    set x 0.0
    set y 0.0
    set pins {}
    dict for {key iterm} $loads {
        lassign [lrange [$iterm getAvgXY] 1 2] px py
        set x [expr {$x + $px}]
        set y [expr {$y + $py}]
        lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
    set count [dict size $loads]
    set total [expr {[llength [$net getITerms]] - 1}]
    set x [expr {$x / $count / $dbu}]
    set y [expr {$y / $count / $dbu}]
    insert_buffer -buffer_cell [$master getName] -load_pins $pins -location [list $x $y] \
        -buffer_name ${fix_name}_split_$split -net_name ${fix_name}_split_net_$split
    lappend lines [format "split: %s, %d of %d loads over %.0f ps behind a %s at (%.1f, %.1f) um" \
        $name $count $total $slew_limit [$master getName] $x $y]
    incr split
}
lappend lines "slew: $split nets split; driver pins over [format %.0f $slew_limit] ps, left to the timing repair: [llength $driver_pins] [lrange $driver_pins 0 9]"

# ------------------------------------------------------------------------------
# Wide clock tree nets
# ------------------------------------------------------------------------------

# The tree stage gives a second driver to each tree net whose loads' slew
# passes 130 ps, but it estimates the clock wires at M5's resistance before
# they are routed. In run rel15-a one buffer of the basis generator's branch
# drove 20 leaf buffers over about 27 by 19 um, which its estimate let
# pass; routed, its 1,176 um of wire gave its far leaves 149 ps of slew at
# SS and 145 ps at FF on the extraction, and their registers were clocked up
# to 47 ps after others of the same branch at FF, 45.2 ps of pair skew
# against 45 ps. The tree stage's rule is applied here again on the
# extracted wires: each clock net driven by a buffer with a load over
# eco_fix_clock_slew at either corner has its loads halved along the longer
# side of their bounding box. The half nearer the driver stays on it, and
# the other half moves to a new buffer of the driver's size at that half's
# centre, fed from the driver's input net, so that every leaf keeps its
# depth in the tree. The three nets are laid again below.
set eco_fix_clock_slew 130
set wide_clock {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    set worst 0.0
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        if {$pin eq "NULL"} { fail "clock load [[$iterm getInst] getName] of [$net getName] has no timing pin" }
        set slew [get_property $pin slew_max]
        if {![string is double -strict $slew]} { fail "no slew at clock load [[$iterm getInst] getName] of [$net getName]" }
        set worst [expr {max($worst, $slew)}]
        lappend loads [list $iterm {*}[lrange [$iterm getAvgXY] 1 2]]
    }
    if {$worst > $eco_fix_clock_slew && [llength $loads] >= 2} { lappend wide_clock [list $net $driver $worst $loads] }
}
set clock_split 0
foreach entry $wide_clock {
    lassign $entry net driver worst loads
    set xs [lmap load $loads { lindex $load 1 }]
    set ys [lmap load $loads { lindex $load 2 }]
    set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sorted [lsort -integer -index $index $loads]
    set half [expr {[llength $sorted] / 2}]
    lassign [lrange [$driver getAvgXY] 1 2] driver_x driver_y
    set halves {}
    foreach group [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]] {
        set x 0
        set y 0
        foreach load $group { incr x [lindex $load 1]; incr y [lindex $load 2] }
        set x [expr {$x / [llength $group]}]
        set y [expr {$y / [llength $group]}]
        lappend halves [list $group $x $y [expr {abs($x - $driver_x) + abs($y - $driver_y)}]]
    }
    lassign [lindex [lsort -integer -index 3 $halves] end] moving x y

    set inst [$driver getInst]
    set buffer [odb::dbInst_create $block [$inst getMaster] ${fix_name}_clock_split_$clock_split]
    set buffer_net [odb::dbNet_create $block ${fix_name}_clock_split_net_$clock_split]
    $buffer_net setSigType CLOCK
    [$buffer findITerm A] connect [[$inst findITerm A] getNet]
    [$buffer findITerm Y] connect $buffer_net
    foreach load $moving { [lindex $load 0] disconnect; [lindex $load 0] connect $buffer_net }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend lines [format "clock split: %s, %d loads up to %.1f ps of slew; the %d farther from its driver behind %s at (%.1f, %.1f) um" \
        [$net getName] [llength $loads] $worst [llength $moving] [$buffer getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    incr clock_split
}
lappend lines "clock: $clock_split tree nets over $eco_fix_clock_slew ps split"

# ------------------------------------------------------------------------------
# Timing
# ------------------------------------------------------------------------------

# Cells as they stand before the timing repair, to find those that it adds,
# resizes or moves; the split buffers count as added.
set before {}
foreach inst [$block getInsts] {
    if {[string match ${fix_name}_split_* [$inst getName]] || [string match ${fix_name}_clock_split_* [$inst getName]]} continue
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin
lappend lines {*}[slack_lines "after repair (changed nets without wires)"]

# Only new and resized cells may move.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
tee -quiet -variable text {check_placement -verbose}
puts $text
if {[regexp -nocase {violation|error} $text]} { fail "placement is not legal after the repair" }

# Every net of a changed cell, and every net that gained or lost a pin of
# an unchanged cell, is laid again.
set touched {}
set changes 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
    incr changes
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
    }
}
set moved_pins 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { dict set touched [$net getName] $net }
        set key $name/[[$iterm getMTerm] getName]
        if {![dict exists $pins_before $key]} continue
        set old [dict get $pins_before $key]
        if {$old eq [$net getName]} continue
        incr moved_pins
        dict set touched [$net getName] $net
        set old_net [$block findNet $old]
        if {$old_net ne "NULL"} { dict set touched $old $old_net }
    }
}
# Cells of the database before the repair that it no longer holds.
set removed 0
foreach name [dict keys $before] { if {[$block findInst $name] eq "NULL"} { incr removed } }

lappend lines "" "fix: $changes cells added, resized or moved, $removed removed, $moved_pins pins of other cells moved to another net, [dict size $touched] nets to lay again"

# ------------------------------------------------------------------------------
# Routing of the changed nets
# ------------------------------------------------------------------------------

# The router's pin access can stop on a pin of a net that the repair did
# not change (DRT-1231, no access point) when other wires stand as they
# were, and a net can be left without a wire. Such a net loses its wires
# too, and the route starts again, up to eco_fix_route_attempts times.
# Each net to be laid again has a pin taken off and put back while the
# global router is in its incremental mode, so that the router routes it
# whatever the repair did to it.
proc unrouted_nets {} {
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        if {[$net getWire] eq "NULL"} { lappend nets $net }
    }
    return $nets
}
proc lay_again {nets} {
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        set iterm [lindex [$net getITerms] 0]
        if {$iterm ne ""} {
            $iterm disconnect
            $iterm connect $net
        }
    }
}
# With nothing changed, every wire stays and the router does not run.
set reroute [dict values $touched]
set routed [expr {[llength $reroute] == 0}]
file delete -force $build_dir/reports/${fix_name}_drc.rpt
tighten_router_rules
for {set attempt 1} {!$routed && $attempt <= $eco_fix_route_attempts} {incr attempt} {
    if {$attempt > 1} { global_route -start_incremental -allow_congestion }
    lay_again $reroute
    global_route -end_incremental
    set unguided {}
    foreach net $reroute { if {![llength [$net getGuides]]} { lappend unguided [$net getName] } }
    puts "eco fix: attempt $attempt lays [llength $reroute] nets again, [llength $unguided] of them without a global route: [lrange $unguided 0 19]"
    set command [list detailed_route -output_drc $build_dir/reports/${fix_name}_drc.rpt {*}$router_pin_flags -drc_report_iter_step 5 -verbose 1]
    set failed [catch {tee -variable text $command} message]
    if {$failed} {
        set pins [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} $text]
        if {![llength $pins]} { fail "the ECO fix's detailed route stopped: $message" }
        set reroute {}
        set names {}
        foreach {line pin} $pins {
            set iterm [$block findITerm $pin]
            if {$iterm eq "NULL"} { fail "DRT-1231 names $pin, which the database does not hold" }
            set net [$iterm getNet]
            lappend reroute $net
            lappend names "$pin ([$net getName])"
            dict set touched [$net getName] $net
        }
        lappend lines "route attempt $attempt: no access point on [llength $names] pins, whose nets are laid again too: $names"
        continue
    }
    set reroute [unrouted_nets]
    if {![llength $reroute]} { set routed 1; break }
    set names [lmap net $reroute { $net getName }]
    puts "eco fix: attempt $attempt left [llength $names] nets without a wire: [lrange $names 0 19]"
    foreach net [lrange $reroute 0 19] {
        puts "  [$net getName]: [llength [$net getITerms]] pins, [llength [$net getGuides]] guides, [$net getSigType], [lmap iterm [$net getITerms] {expr {"[[$iterm getInst] getName]/[[$iterm getMTerm] getName] [[[$iterm getInst] getMaster] getName]"}}]"
    }
    lappend lines "route attempt $attempt: [llength $names] nets without a wire, laid again: [lrange $names 0 19]"
    foreach net $reroute { dict set touched [$net getName] $net }
}
if {!$routed} { fail "the ECO fix's route did not finish in $eco_fix_route_attempts attempts: [join [lrange $lines end-2 end] {; }]" }
set violations 0
if {$routed && [file exists $build_dir/reports/${fix_name}_drc.rpt]} {
    set channel [open $build_dir/reports/${fix_name}_drc.rpt]
    set violations [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
}
lappend lines "nets laid again: [dict size $touched]" "router markers after the ECO fix: $violations"

write_stage $fix_out

set channel [open $report w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
if {$violations} { fail "the ECO fix's routing left $violations markers, listed in ${fix_name}_drc.rpt" }
