# ==============================================================================
# check_floorplan.tcl -- placed design against the floorplan and scan targets
# ==============================================================================

source flow/settings.tcl
source flow/load.tcl
source flow/spares.tcl

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/4_place.odb"}]
if {![file exists $database]} { fail "no database $database" }
read_db $database
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set die   [$block getDieArea]
set misses 0

proc judge {ok item detail} {
    global misses
    puts [format "%-6s %-28s %s" [expr {$ok ? "pass" : "MISS"}] $item $detail]
    if {!$ok} { incr misses }
}

proc um {value} {
    global dbu
    expr {double($value) / $dbu}
}

# ------------------------------------------------------------------------------
# Utilization
# ------------------------------------------------------------------------------

set starting [odb::dbDoubleProperty_find $block starting_utilization]
judge [expr {$starting ne "NULL" && [$starting getValue] >= 0.53 && [$starting getValue] <= 0.60 && $utilization == 0.54 && $utilization_max == 0.60}] "starting utilization" \
    [format "%.1f%% in the frozen outline, 53%% to 60%% allowed" [expr {$starting eq "NULL" ? 0 : 100 * [$starting getValue]}]]

set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER}} continue
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
}
# The placed design must leave room for the clock tree and timing repair.
set now [expr {$area / [$core area]}]
judge [expr {$now < 0.70}] "placed utilization" [format "%.1f%% of the core, cells, taps and macros" [expr {100 * $now}]]

set width  [um [$core dx]]
set height [um [$core dy]]
judge [expr {abs($width / $height - 2.0) < 0.1}] "outline" [format "core %.2f x %.2f um, long edge south" $width $height]
judge [expr {abs($width - $core_width) < 1e-3 && abs($height - $core_height) < 1e-3 && abs([um [$core xMin]] - $core_margin) < 1e-3 && abs([um [$core yMin]] - $core_margin) < 1e-3}] \
    "core of the freeze" [format "%.2f x %.2f um at %.2f %.2f, fixed %.2f x %.2f um" $width $height [um [$core xMin]] [um [$core yMin]] $core_width $core_height]
judge [expr {[$die xMin] == 0 && [$die yMin] == 0 && abs([um [$die dx]] - $die_width) < 1e-3 && abs([um [$die dy]] - $die_height) < 1e-3}] \
    "die of the freeze" [format "%.2f x %.2f um, fixed %.2f x %.2f um" [um [$die dx]] [um [$die dy]] $die_width $die_height]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

set capture [capture_banks $block]
set matrix  [matrix_banks $block]
set planned [dict create main MY peak R0 obs MY bank0 MY bank1 R0]
set macros  [dict merge $capture $matrix]

set previous_x -1
dict for {role inst} $macros {
    set box [$inst getBBox]
    judge [expr {[$inst getOrient] eq [dict get $planned $role]}] "orientation $role" "[$inst getOrient], planned [dict get $planned $role]"
    judge [expr {[$box yMax] == [$core yMax]}] "flush north $role" [format "top at %.3f um, core top %.3f um" [um [$box yMax]] [um [$core yMax]]]
    judge [expr {[$box xMin] > $previous_x}] "west to east $role" [format "at x %.3f um" [um [$box xMin]]]
    judge [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "fixed $role" [$inst getPlacementStatus]
    set previous_x [$box xMin]

    # Halo: no row and no cell within the halo of the macro.
    set margin [expr {round($macro_halo * $dbu) - 1}]
    set x0 [expr {[$box xMin] - $margin}]
    set y0 [expr {[$box yMin] - $margin}]
    set x1 [expr {[$box xMax] + $margin}]
    set y1 [expr {[$box yMax] + $margin}]
    set intruders 0
    foreach row [$block getRows] {
        set rbox [$row getBBox]
        if {[$rbox xMin] < $x1 && [$rbox xMax] > $x0 && [$rbox yMin] < $y1 && [$rbox yMax] > $y0} { incr intruders }
    }
    judge [expr {$macro_halo >= 1.0 && $intruders == 0}] "keep-out $role" "$intruders rows inside its $macro_halo um halo"
}

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

set pins [dfe_pins $block]
dict for {edge names} $pins {
    set wrong {}
    set keyed {}
    foreach name $names {
        set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
        set on_edge [dict get [dict create \
            south [expr {[$box yMin] == [$die yMin]}] \
            north [expr {[$box yMax] == [$die yMax]}] \
            west  [expr {[$box xMin] == [$die xMin]}] \
            east  [expr {[$box xMax] == [$die xMax]}]] $edge]
        if {!$on_edge} { lappend wrong $name }
        lappend keyed [list [expr {$edge in {south north} ? [$box xMin] : [$box yMin]}] $name]
    }
    set order [lmap item [lsort -integer -index 0 $keyed] { lindex $item 1 }]
    judge [expr {![llength $wrong]}] "pin side $edge" "[llength $names] pins, [llength $wrong] elsewhere [lrange $wrong 0 3]"
    set first [lsearch -exact -not [lmap a $order b $names { expr {$a eq $b} }] 1]
    judge [expr {$order eq $names}] "pin order $edge" [expr {$first < 0 ? "as the DFE port list" : "[lindex $order $first] where [lindex $names $first] belongs"}]
}

foreach net {VDD VSS} {
    set layers [lsort -unique [concat {*}[lmap bpin [[$block findBTerm $net] getBPins] {
        lmap box [$bpin getBoxes] { [$box getTechLayer] getName }
    }]]]
    judge [expr {$layers eq "M9"}] "supply pins $net" "on $layers"
}

# ------------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------------

set layer_number [dict create M1 1 M2 2 M3 3 M4 4 M5 5 M6 6 M7 7 M8 8 M9 9]
set top [lindex $signal_layers 1]
judge [expr {[dict get $layer_number [lindex $signal_layers 0]] >= 1 && $top eq "M7" && [lindex $clock_layers 1] eq "M7"}] \
    "routing layers" "signals [join $signal_layers -], clocks [join $clock_layers -], top M7"
set high {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[dict get $layer_number [[$box getTechLayer] getName]] > 7} { lappend high [$bterm getName] }
        }
    }
}
judge [expr {![llength $high]}] "signal pin layers" "[llength $high] signal pins above M7"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

# The spare flops stand outside the chains and are counted apart.
set plain 0
set scan  0
foreach inst [$block getInsts] {
    if {[spare::is_spare $inst]} continue
    set name [[$inst getMaster] getName]
    if {[dict exists $scan_swap $name]} { incr plain }
    if {[string match SDFH* $name]} { incr scan }
}
judge [expr {$scan > 0 && $plain == 0}] "scan flops" "$scan scan flops, $plain plain flops left"

# Walk each chain from scan_in through flops and the lockup latch. Repair
# buffers can stand on any link, so each step searches through buffers.
proc next_stage {net output} {
    set nets [list $net]
    for {set depth 0} {$depth < 100 && [llength $nets]} {incr depth} {
        set buffered {}
        foreach net $nets {
            if {$output in [lmap bterm [$net getBTerms] { $bterm getName }]} { return [list end "" ""] }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst   [$iterm getInst]
                set master [[$inst getMaster] getName]
                set pin    [[$iterm getMTerm] getName]
                if {[string match SDFH* $master] && $pin eq "SI"} { return [list flop $inst [[$inst findITerm QN] getNet]] }
                if {[string match DLL* $master] && $pin eq "D"} { return [list lockup $inst [[$inst findITerm Q] getNet]] }
                if {[regexp {^(BUF|HB)} $master]} { lappend buffered [[$inst findITerm Y] getNet] }
            }
        }
        set nets $buffered
    }
    return {}
}

# Once the trees are built a flop's clock net is a tree net, so the domain
# is found by walking back through the tree's buffers to a clock port.
proc clock_port {net} {
    for {set depth 0} {$depth < 100 && $net ne "NULL"} {incr depth} {
        if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} { return "" }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

set lengths {}
for {set chain 0} {$chain < 8} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set flops 0
    set lockups 0
    set domains {}
    set ended 0
    while {$net ne "NULL" && $flops < 100000} {
        lassign [next_stage $net "scan_out\[$chain\]"] kind inst net
        if {$kind eq "end"} { set ended 1; break }
        if {$kind eq ""} break
        if {$kind eq "flop"} {
            incr flops
            set domain [expr {[clock_port [[$inst findITerm CLK] getNet]] eq "ring_clk" ? "ring" : "core"}]
            if {[lindex $domains end] ne $domain} { lappend domains $domain }
        }
        if {$kind eq "lockup"} { incr lockups; lappend domains lockup }
    }
    lappend lengths $flops
    set expected [expr {$chain == 7 ? {ring lockup core} : {core}}]
    judge [expr {$ended && $domains eq $expected}] "scan chain $chain" "$flops flops, [join $domains { then }][expr {$ended ? "" : ", not reaching scan_out"}]"
}
set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
judge [expr {$scan_chains == 8 && $spread <= 1 && [tcl::mathop::+ {*}$lengths] == $scan}] "scan balance" \
    "8 chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops, [tcl::mathop::+ {*}$lengths] of $scan"

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------

# The spares against the plan that flow/spares.tcl computes from this
# database's floorplan: count by type, cells, masters, places, fixed status,
# reach, tied inputs and open outputs. A spare flop in a chain would show as
# a spare input held by another net or a spare output connected.
foreach result [spare::check $block] {
    judge {*}$result
}
set spare_area 0.0
set design_area 0.0
set spare_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[spare::is_spare $inst]} {
        set spare_area [expr {$spare_area + $area}]
        incr spare_cells
    } else {
        set design_area [expr {$design_area + $area}]
    }
}
puts [format "spare area: %d cells, %.1f um2, %.2f%% of the design's %.1f um2 of standard cells" \
    $spare_cells $spare_area [expr {100 * $spare_area / $design_area}] $design_area]

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

if {$misses} {
    puts "FLOORPLAN CHECK FAIL: $misses misses in $database"
    exit 1
}
puts "FLOORPLAN CHECK PASS: $database"
