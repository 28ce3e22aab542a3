# ==============================================================================
# scan_stitch.tcl -- stitch scan flops into chains by location
# ==============================================================================

set block      [ord::get_db_block]
set db         [ord::get_db]
set ring_clock [[$block findBTerm ring_clk] getNet]

# ------------------------------------------------------------------------------
# Flops and links
# ------------------------------------------------------------------------------

set flops [lmap inst [$block getInsts] {
    expr {[string match SDFH* [[$inst getMaster] getName]] ? $inst : [continue]}
}]
if {![llength $flops]} { fail "no scan flops to stitch" }

# A flop whose output reaches only the D pin of one other scan flop, at most
# through an inverter, stays directly ahead of it in its chain. This keeps
# every synchronizer stage followed by its next stage, so that no chain ends
# on a first stage and no stage feeds anything but its successor.
proc only_load {net} {
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $loads] != 1 || [llength [$net getBTerms]]} { return "" }
    return [lindex $loads 0]
}

proc successor {flop} {
    set load [only_load [[$flop findITerm QN] getNet]]
    if {$load eq ""} { return "" }
    set inst [$load getInst]
    if {[string match INV* [[$inst getMaster] getName]]} {
        set load [only_load [[$inst findITerm Y] getNet]]
        if {$load eq ""} { return "" }
        set inst [$load getInst]
    }
    if {[string match SDFH* [[$inst getMaster] getName]] && [[$load getMTerm] getName] eq "D"} { return $inst }
    return ""
}

set next {}
set has_previous {}
foreach flop $flops {
    set following [successor $flop]
    if {$following ne "" && [[[$following findITerm CLK] getNet] getName] eq [[[$flop findITerm CLK] getNet] getName]} {
        dict set next [$flop getName] $following
        dict set has_previous [$following getName] 1
    }
}

# Units are strings of linked flops, each led by a flop with no predecessor.
set ring_units {}
set core_units {}
foreach flop $flops {
    if {[dict exists $has_previous [$flop getName]]} continue
    set unit [list $flop]
    while {[dict exists $next [[lindex $unit end] getName]]} { lappend unit [dict get $next [[lindex $unit end] getName]] }
    if {[[$flop findITerm CLK] getNet] eq $ring_clock} { lappend ring_units $unit } else { lappend core_units $unit }
}

# ------------------------------------------------------------------------------
# Order
# ------------------------------------------------------------------------------

set strip [expr {3 * [$block getDbUnitsPerMicron]}]

# Serpentine order: strips 3 um high, walked east and west in turn.
proc serpentine {units} {
    global strip
    set keyed [lmap unit $units {
        lassign [[lindex $unit 0] getLocation] x y
        set row [expr {$y / $strip}]
        list $row [expr {$row % 2 ? -$x : $x}] $unit
    }]
    return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }]
}

proc by_height {units} {
    set keyed [lmap unit $units { list [lindex [[lindex $unit 0] getLocation] 1] $unit }]
    return [lmap item [lsort -integer -index 0 $keyed] { lindex $item 1 }]
}

set ring_count 0
foreach unit $ring_units { incr ring_count [llength $unit] }
set total      [llength $flops]
set base       [expr {$total / $scan_chains}]
set extra      [expr {$total % $scan_chains}]

# Chain sizes differ by one flop at most. Chain 7 starts with the ring_clk
# flops, so they count towards its size.
set sizes {}
for {set chain 0} {$chain < $scan_chains} {incr chain} { lappend sizes [expr {$base + ($chain < $extra)}] }
if {$ring_count > [lindex $sizes end]} { fail "$ring_count ring_clk flops do not fit one chain of [lindex $sizes end]" }

# Core units are cut into bands by height, and each band is walked in
# serpentine order. A unit too long for the room left in a chain gives way
# to the next single flop.
set pending [by_height $core_units]
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set room [lindex $sizes $chain]
    set ring_part {}
    if {$chain == $scan_chains - 1} {
        set ring_part [concat {*}[serpentine $ring_units]]
        incr room -$ring_count
    }
    set band {}
    set taken 0
    while {$taken < $room && [llength $pending]} {
        set index 0
        while {$index < [llength $pending] && [llength [lindex $pending $index]] > $room - $taken} { incr index }
        if {$index == [llength $pending]} { fail "chain $chain can't be filled to $room flops" }
        lappend band [lindex $pending $index]
        incr taken [llength [lindex $pending $index]]
        set pending [lreplace $pending $index $index]
    }
    if {$taken != $room} { fail "chain $chain holds $taken core flops, not $room" }
    lappend chains [list $ring_part [concat {*}[serpentine $band]]]
}
if {[llength $pending]} { fail "[llength $pending] scan units were left out of the chains" }

# ------------------------------------------------------------------------------
# Stitch
# ------------------------------------------------------------------------------

# Before stitching the scan outputs are driven low by a tie cell, directly
# or through a buffer. Each driver goes once nothing else reads its net.
proc unread {net} {
    expr {![llength [$net getBTerms]] && ![llength [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]]}
}

proc release_output {bterm} {
    set old [$bterm getNet]
    $bterm disconnect
    if {![unread $old]} return
    foreach iterm [$old getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master]} {
            set input [[$inst findITerm A] getNet]
            odb::dbInst_destroy $inst
            if {[unread $input]} {
                foreach driver [$input getITerms] { odb::dbInst_destroy [$driver getInst] }
                odb::dbNet_destroy $input
            }
        } elseif {[string match TIE* $master]} {
            odb::dbInst_destroy $inst
        } else {
            fail "[$bterm getName] is driven by [$inst getName], not by a tie"
        }
    }
    odb::dbNet_destroy $old
}

proc output_net {flop} {
    set iterm [$flop findITerm QN]
    if {[$iterm getNet] eq "NULL"} { $iterm connect [odb::dbNet_create [ord::get_db_block] "[$flop getName]_scan_qn"] }
    return [$iterm getNet]
}

set lockup_master [$db findMaster DLLx1_ASAP7_75t_R]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    lassign [lindex $chains $chain] ring_part core_part
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]

    foreach flop $ring_part {
        [$flop findITerm SI] connect $previous
        set previous [output_net $flop]
    }

    # The lockup latch is open while ring_clk is low, so the ring flop's
    # data reaches the first core flop half a cycle late in shift.
    if {[llength $ring_part] && [llength $core_part]} {
        set lockup [odb::dbInst_create $block $lockup_master "scan_lockup_$chain"]
        [$lockup findITerm D] connect $previous
        [$lockup findITerm CLK] connect $ring_clock
        set previous [odb::dbNet_create $block "scan_lockup_${chain}_q"]
        [$lockup findITerm Q] connect $previous
        lassign [[lindex $ring_part end] getLocation] x y
        $lockup setLocation $x $y
        $lockup setPlacementStatus PLACED
    }

    foreach flop $core_part {
        [$flop findITerm SI] connect $previous
        set previous [output_net $flop]
    }

    set output [$block findBTerm "scan_out\[$chain\]"]
    release_output $output
    $output connect $previous
    puts "scan stitch: chain $chain holds [llength $ring_part] ring_clk and [llength $core_part] core_clk flops"
}
