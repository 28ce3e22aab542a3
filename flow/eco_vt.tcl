# ==============================================================================
# eco_vt.tcl -- threshold swaps for leakage on the final database
# ==============================================================================

source flow/settings.tcl
source flow/load.tcl
suppress_message STA 1212
suppress_message STA 1111
suppress_message STA 1140
set_thread_count $threads

proc setting {name default} {
    expr {[info exists ::env($name)] ? $::env($name) : $default}
}

set vt_in      [setting VT_IN $build_dir/9_final.odb]
set vt_out     [setting VT_OUT $build_dir/10_vt.odb]
set spef_slow  [setting VT_SPEF_SLOW $build_dir/9_final.spef]
set spef_fast  [setting VT_SPEF_FAST $spef_slow]
foreach file [list $vt_in $spef_slow $spef_fast] {
    if {![file exists $file]} { fail "no $file" }
}

# ------------------------------------------------------------------------------
# Final design at both corners with its parasitics
# ------------------------------------------------------------------------------

read_lef $tech_lef
foreach vt $place_vts { read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef }
foreach lef $macro_lefs { read_lef $lef }
define_corners slow fast
foreach corner {slow fast} kit_corner {SS FF} {
    foreach lib [concat [liberty_files $kit_corner $place_vts] $macro_libs] { read_liberty -corner $corner $lib }
}
read_db $vt_in
set_parasitics
read_spef -corner slow $spef_slow
read_spef -corner fast $spef_fast

set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_constraints func
check_constrained

set block [ord::get_db_block]
set db    [ord::get_db]

proc slack_lines {label} {
    set lines [list $label]
    foreach corner {slow fast} {
        set scene [sta::find_scene $corner]
        lappend lines [format "  %-5s setup wns %8.1f ps  tns %10.1f ps  hold wns %8.1f ps" $corner \
            [expr {1e12 * [sta::worst_slack_scene $scene max]}] \
            [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}] \
            [expr {1e12 * [sta::worst_slack_scene $scene min]}]]
    }
    lappend lines [format "  max slew violations %d, max capacitance violations %d" \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
    return $lines
}

set lines [slack_lines "before the ECO ($vt_in)"]
set slew_before [sta::max_slew_violation_count]
set cap_before  [sta::max_capacitance_violation_count]
puts [join $lines \n]

# ------------------------------------------------------------------------------
# Typical leakage of each master
# ------------------------------------------------------------------------------

# Mean over the states of each supply pin, summed over the pins, in pW. It
# only orders the swaps and estimates the saving; the sign-off's power run
# is the measured figure.
set leakage {}
foreach file [liberty_files TT $place_vts] {
    set text [expr {[string match *.gz $file] ? [exec zcat $file] : [exec cat $file]}]
    set cell ""
    set value ""
    foreach line [split $text \n] {
        if {[regexp {^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> cell]} {
            set states($cell) {}
        } elseif {[regexp {^\s*leakage_power\s*\(} $line]} {
            set value ""
        } elseif {$cell ne "" && [regexp {^\s*value\s*:\s*"?([-0-9.eE+]+)} $line -> number]} {
            set value $number
        } elseif {$value ne "" && [regexp {^\s*related_pg_pin\s*:\s*"?(\w+)} $line -> pg]} {
            dict lappend states($cell) $pg $value
            set value ""
        }
    }
}
foreach cell [array names states] {
    set sum 0.0
    dict for {pg values} $states($cell) { set sum [expr {$sum + [tcl::mathop::+ {*}$values] / [llength $values]}] }
    dict set leakage $cell $sum
}
if {![dict size $leakage]} { fail "no leakage read from the TT Liberty" }

proc leak {master} {
    global leakage
    if {![dict exists $leakage $master]} { fail "no TT leakage for $master" }
    return [dict get $leakage $master]
}

# ------------------------------------------------------------------------------
# Candidates
# ------------------------------------------------------------------------------

# The clock network stays as built, because the frozen clock tree compares
# its cells. Scan stitching and the ring keep their cells too.
set kept_names {^(scan_lockup|u_ring_node|u_ring_rst_sync)}
set kept_ports {^(scan_in|scan_out|scan_en|test_mode|ring_)}

# Spare cells and their ties (spare_*) are RVT already and are never swapped.
set refused [dict create spare 0 clock 0 scan_ring 0 no_twin 0 setup_before 0 setup 0 hold 0 slew 0]
set candidates {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    if {[string match spare_* [$inst getName]]} {
        dict incr refused spare
        continue
    }
    if {![regexp {^(.*)_ASAP7_75t_(L|SL)$} $name -> base flavour]} continue
    if {[regexp {^(FILLER|TAPCELL|DECAP|TIE)} $name]} continue

    set skip ""
    if {[regexp $kept_names [$inst getName]]} { set skip scan_ring }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        if {[$net getSigType] eq "CLOCK"} { set skip clock }
        foreach bterm [$net getBTerms] {
            if {$skip eq "" && [regexp $kept_ports [$bterm getName]]} { set skip scan_ring }
        }
    }
    if {$skip eq ""} {
        foreach pin [get_pins -of_objects [sta::find_instance [$inst getName]]] {
            if {[sta::is_clock $pin]} { set skip clock }
        }
    }
    if {$skip ne ""} {
        dict incr refused $skip
        continue
    }

    # Twins in order of preference: RVT, then LVT for an SLVT cell.
    set twins {}
    foreach target [expr {$flavour eq "SL" ? {R L} : {R}}] {
        set twin [$db findMaster ${base}_ASAP7_75t_$target]
        if {$twin eq "NULL" || [$twin getWidth] != [$master getWidth] || [$twin getHeight] != [$master getHeight]} continue
        lappend twins $twin
    }
    if {![llength $twins]} {
        dict incr refused no_twin
        continue
    }
    set gain [expr {[leak $name] - [leak [[lindex $twins end] getName]]}]
    lappend candidates [list $gain $inst $flavour $twins]
}
set candidates [lsort -real -decreasing -index 0 $candidates]
puts "candidates [llength $candidates], refused before trial: $refused"

# ------------------------------------------------------------------------------
# Swap loop
# ------------------------------------------------------------------------------

# A swap is kept when the worst setup slack through the cell stays above the
# setup margin and its hold slack above the hold margin, or no worse than it
# was. Slack and slew are read at the cell's pins and at the sinks of its
# outputs, over both corners.
set slew_limit  $eco_vt_slew_limit
set slew_margin $eco_vt_slew_margin

proc cell_pins {inst} {
    set pins [get_pins -of_objects [sta::find_instance [$inst getName]]]
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        foreach sink [$net getITerms] {
            if {[$sink isInputSignal]} { lappend pins [sta::find_pin [$sink getName /]] }
        }
    }
    return $pins
}

proc pin_figures {pins} {
    set setup 1e30
    set hold 1e30
    set slew 0.0
    foreach pin $pins {
        set value [get_property $pin slack_max]
        if {$value ne "" && $value < $setup} { set setup $value }
        set value [get_property $pin slack_min]
        if {$value ne "" && $value < $hold} { set hold $value }
        set value [get_property $pin slew_max]
        if {$value ne "" && $value > $slew} { set slew $value }
    }
    return [list $setup $hold $slew]
}

set swaps {}
set transitions {}
set saved 0.0
set start [clock seconds]
set tried 0
foreach candidate $candidates {
    lassign $candidate gain inst flavour twins
    set master [$inst getMaster]
    set pins [cell_pins $inst]
    lassign [pin_figures $pins] setup_before hold_before slew_before
    if {$setup_before < $eco_vt_setup_margin} {
        dict incr refused setup_before
        continue
    }

    set kept ""
    set reason ""
    foreach twin $twins {
        $inst swapMaster $twin
        incr tried
        lassign [pin_figures $pins] setup hold slew
        if {$setup < $eco_vt_setup_margin} {
            set reason setup
        } elseif {$hold < min($eco_hold_margin, $hold_before)} {
            set reason hold
        } elseif {$slew > max($slew_limit - $slew_margin, $slew_before)} {
            set reason slew
        } else {
            set kept $twin
            break
        }
        $inst swapMaster $master
    }
    if {$kept eq ""} {
        dict incr refused $reason
        continue
    }

    regexp {_(R|L|SL)$} [$kept getName] -> target
    dict incr transitions "$flavour -> $target"
    dict set swaps [$inst getName] [list $inst $master $kept]
    set saved [expr {$saved + [leak [$master getName]] - [leak [$kept getName]]}]
    if {[dict size $swaps] % 1000 == 0} {
        puts "[dict size $swaps] swaps kept of $tried tried, [expr {[clock seconds] - $start}] s"
    }
}

# ------------------------------------------------------------------------------
# Whole-design check
# ------------------------------------------------------------------------------

# Side paths through the drivers and the next stage are not read in the loop,
# so swaps near any new violation are undone until the design is as clean as
# it was before.
proc undo_near {pins depth} {
    global swaps
    set undone 0
    set seen {}
    while {$depth > 0 && [llength $pins]} {
        set next {}
        foreach pin $pins {
            if {[$pin is_top_level_port]} continue
            set inst [sta::sta_to_db_inst [$pin instance]]
            if {$inst eq "NULL" || [dict exists $seen [$inst getName]]} continue
            dict set seen [$inst getName] 1
            if {[dict exists $swaps [$inst getName]]} {
                lassign [dict get $swaps [$inst getName]] inst master
                $inst swapMaster $master
                dict unset swaps [$inst getName]
                incr undone
            }
            foreach input [get_pins -quiet -of_objects [$pin instance] -filter "direction == input"] {
                set net [get_nets -quiet -of_objects $input]
                if {$net eq ""} continue
                lappend next {*}[get_pins -quiet -of_objects $net -filter "direction == output"]
            }
        }
        set pins $next
        incr depth -1
    }
    return $undone
}

set undone 0
for {set round 0} {$round < 20} {incr round} {
    set bad {}
    foreach corner {slow fast} {
        set scene [sta::find_scene $corner]
        foreach side {max min} {
            if {[sta::worst_slack_scene $scene $side] >= 0} continue
            foreach path [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 100 -slack_max 0] {
                foreach point [get_property $path points] { lappend bad [get_property $point pin] }
            }
        }
    }
    if {[sta::max_slew_violation_count] > $slew_before || [sta::max_capacitance_violation_count] > $cap_before} {
        tee -quiet -variable text {report_check_types -max_slew -max_capacitance -violators -no_line_splits}
        foreach line [split $text \n] {
            if {[regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name]} {
                set pin [sta::find_pin $name]
                if {$pin ne "NULL"} { lappend bad $pin }
            }
        }
    }
    if {![llength $bad]} break
    set count [undo_near $bad 4]
    if {!$count} break
    incr undone $count
}

# The transition counts are taken again after any undo.
set transitions {}
set saved 0.0
dict for {name swap} $swaps {
    lassign $swap inst master kept
    regexp {_(R|L|SL)$} [$master getName] -> from
    regexp {_(R|L|SL)$} [$kept getName] -> to
    dict incr transitions "$from -> $to"
    set saved [expr {$saved + [leak [$master getName]] - [leak [$kept getName]]}]
}

lappend lines {*}[slack_lines "after the ECO"]
set failures {}
foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    if {[sta::worst_slack_scene $scene max] < 0} { lappend failures "setup at $corner" }
    if {[sta::worst_slack_scene $scene min] < 0} { lappend failures "hold at $corner" }
}
if {[sta::max_slew_violation_count] > $slew_before} { lappend failures "max slew" }
if {[sta::max_capacitance_violation_count] > $cap_before} { lappend failures "max capacitance" }

# ------------------------------------------------------------------------------
# Fill implants
# ------------------------------------------------------------------------------

# The fill right of each cell carries that cell's implant, so the fill that
# follows a swapped cell without a gap takes its new flavour.
set rows {}
foreach inst [$block getInsts] {
    lassign [$inst getLocation] x y
    dict lappend rows $y [list $x $inst]
}
set next_in_row {}
dict for {y row} $rows {
    set row [lsort -integer -index 0 $row]
    for {set i 0} {$i < [llength $row] - 1} {incr i} {
        dict set next_in_row [[lindex $row $i 1] getName] [lindex $row [expr {$i + 1}] 1]
    }
}
set fill_swaps 0
dict for {name swap} $swaps {
    lassign $swap inst master kept
    regexp {_(R|L|SL)$} [$master getName] -> from
    regexp {_(R|L|SL)$} [$kept getName] -> to
    set edge [expr {[lindex [$inst getLocation] 0] + [$kept getWidth]}]
    while {[dict exists $next_in_row [$inst getName]]} {
        set inst [dict get $next_in_row [$inst getName]]
        set fill [$inst getMaster]
        if {[lindex [$inst getLocation] 0] != $edge || ![regexp {^(FILLER\w*)_ASAP7_75t_(R|L|SL)$} [$fill getName] -> base flavour]} break
        if {$flavour eq $from} {
            $inst swapMaster [$db findMaster ${base}_ASAP7_75t_$to]
            incr fill_swaps
        }
        set edge [expr {$edge + [$fill getWidth]}]
    }
}

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

set placement_report $build_dir/reports/eco_vt_placement.json
file mkdir [file dirname $placement_report]
if {[catch {check_placement -verbose -report_file_name $placement_report} message]} {
    lappend failures "placement ($message)"
}

set stem [file rootname $vt_out]
write_db  $vt_out
write_def $stem.def
set physical {}
foreach inst [$block getInsts] {
    set type [[$inst getMaster] getType]
    if {$type in {CORE_SPACER CORE_WELLTAP} && [[$inst getMaster] getName] ni $physical} { lappend physical [[$inst getMaster] getName] }
}
write_verilog -remove_cells $physical $stem.v

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

lappend lines "" "cells swapped by flavour:"
foreach key [lsort [dict keys $transitions]] {
    lappend lines [format "  %-10s %8d" $key [dict get $transitions $key]]
}
lappend lines [format "  %-10s %8d" total [dict size $swaps]]
lappend lines [format "  %-30s %8d" "fill cells given a new implant" $fill_swaps]
lappend lines [format "  %-30s %8d" "cells resized" 0]
lappend lines "" "candidates not swapped:"
foreach {key label} {
    clock        "on the clock network"
    scan_ring    "scan stitching or ring"
    no_twin      "no twin of the same size"
    setup_before "setup slack below margin"
    setup        "setup slack after the swap"
    hold         "hold slack after the swap"
    slew         "slew after the swap"
} {
    lappend lines [format "  %-30s %8d" $label [dict get $refused $key]]
}
lappend lines [format "  %-30s %8d" "undone in the design check" $undone]
lappend lines "" [format "estimated TT leakage saved %.2f uW (Liberty means, no activity)" [expr {$saved * 1e-6}]]
lappend lines "margins: setup $eco_vt_setup_margin ps, hold $eco_hold_margin ps, slew $slew_margin ps below $slew_limit ps"
lappend lines "loop time [expr {[clock seconds] - $start}] s, wrote $vt_out"

set report $build_dir/reports/eco_vt.txt
set channel [open $report w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
if {[llength $failures]} { fail "after the ECO: [join $failures {, }]" }
puts "ECO VT DONE"
