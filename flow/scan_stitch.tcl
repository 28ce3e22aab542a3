# ==============================================================================
# scan_stitch.tcl -- stitch scan flops into chains by clock branch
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
set units {}
foreach flop $flops {
    if {[dict exists $has_previous [$flop getName]]} continue
    set unit [list $flop]
    while {[dict exists $next [[lindex $unit end] getName]]} { lappend unit [dict get $next [[lindex $unit end] getName]] }
    lappend units $unit
}

# ------------------------------------------------------------------------------
# Branches
# ------------------------------------------------------------------------------

# At placement there is no clock tree yet, so a flop's branch is the net on
# its CLK pin: a clock gate output, or core_clk or ring_clk itself.
set branch_units {}
foreach unit $units { dict lappend branch_units [[[[lindex $unit 0] findITerm CLK] getNet] getName] $unit }
set branches [lsort [dict keys $branch_units]]
set ring_branch [$ring_clock getName]

set branch_size {}
foreach branch $branches {
    dict set branch_size $branch 0
    foreach unit [dict get $branch_units $branch] { dict incr branch_size $branch [llength $unit] }
}
set ring_count [expr {[dict exists $branch_size $ring_branch] ? [dict get $branch_size $ring_branch] : 0}]

set total [llength $flops]
set base  [expr {$total / $scan_chains}]
if {$ring_count > $base} { fail "$ring_count ring_clk flops do not fit one chain of $base" }

# ------------------------------------------------------------------------------
# Branch sets
# ------------------------------------------------------------------------------

# Chain sizes differ by one flop at most, so a set of branches can fill c
# chains alone only if it holds between c * base and c * (base + 1) flops.
# Branches are partitioned into as many such sets as possible, because
# every set of g branches needs only g - 1 changes of branch.
proc chains_filled {flop_count} {
    global base
    set count [expr {$flop_count / $base}]
    expr {$count >= 1 && $flop_count <= $count * ($base + 1) ? $count : 0}
}

# The search visits every subset of every subset, so above 12 branches it
# is skipped and all branches share one set.
set branch_count [llength $branches]
set full [expr {(1 << $branch_count) - 1}]
set best [dict create 0 {}]
if {$branch_count <= 12} {
    for {set mask 1} {$mask <= $full} {incr mask} {
        set low [expr {$mask & -$mask}]
        for {set part $mask} {$part} {set part [expr {($part - 1) & $mask}]} {
            if {!($part & $low) || ![dict exists $best [expr {$mask ^ $part}]]} continue
            set flop_count 0
            for {set index 0} {$index < $branch_count} {incr index} {
                if {$part >> $index & 1} { incr flop_count [dict get $branch_size [lindex $branches $index]] }
            }
            if {![chains_filled $flop_count]} continue
            set split [concat [dict get $best [expr {$mask ^ $part}]] $part]
            if {![dict exists $best $mask] || [llength $split] > [llength [dict get $best $mask]]} { dict set best $mask $split }
        }
    }
}
set parts [expr {[dict exists $best $full] ? [dict get $best $full] : [list $full]}]

proc middle_height {units} {
    set sum 0
    set count 0
    foreach unit $units {
        foreach flop $unit { incr sum [lindex [$flop getLocation] 1]; incr count }
    }
    expr {$sum / $count}
}

# Sets are numbered from the bottom up, except that the ring_clk set
# comes last so that its first chain is the last one.
set branch_sets {}
foreach part $parts {
    set members {}
    set flop_count 0
    for {set index 0} {$index < $branch_count} {incr index} {
        if {!($part >> $index & 1)} continue
        set branch [lindex $branches $index]
        lappend members [list [middle_height [dict get $branch_units $branch]] $branch]
        incr flop_count [dict get $branch_size $branch]
    }
    set members [lmap item [lsort -integer -index 0 $members] { lindex $item 1 }]
    set chain_count [chains_filled $flop_count]
    set has_ring [expr {$ring_branch in $members}]
    lappend branch_sets [list $has_ring [middle_height [concat {*}[lmap branch $members { dict get $branch_units $branch }]]] $members $flop_count $chain_count]
}
set branch_sets [lsort -integer -index 0 [lsort -integer -index 1 $branch_sets]]

# ------------------------------------------------------------------------------
# Order
# ------------------------------------------------------------------------------

# Serpentine order: strips walked one way and back in turn, rows of
# strips by default and columns on request. Branch parts are sparser than
# the whole die, so each part takes the strips (3 to 12 um wide, either
# way) that give it the shortest walk.
proc serpentine {units strip {axis 1}} {
    set keyed [lmap unit $units {
        set location [[lindex $unit 0] getLocation]
        set along [lindex $location [expr {1 - $axis}]]
        set row [expr {[lindex $location $axis] / $strip}]
        list $row [expr {$row % 2 ? -$along : $along}] $unit
    }]
    return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }]
}

proc walk_length {units} {
    set length 0
    set from [[lindex $units 0 0] getLocation]
    foreach unit $units {
        foreach flop $unit {
            lassign [$flop getLocation] x y
            incr length [expr {abs($x - [lindex $from 0]) + abs($y - [lindex $from 1])}]
            set from [list $x $y]
        }
    }
    return $length
}

proc shortest_serpentine {units} {
    set micron [[ord::get_db_block] getDbUnitsPerMicron]
    set best {}
    foreach axis {1 0} {
        foreach width {3 4 5 6 8 10 12} {
            set walk [serpentine $units [expr {$width * $micron}] $axis]
            set length [walk_length $walk]
            if {![llength $best] || $length < [lindex $best 0]} { set best [list $length $walk] }
        }
    }
    return [lindex $best 1]
}

proc by_height {units} {
    set keyed [lmap unit $units { list [lindex [[lindex $unit 0] getLocation] 1] $unit }]
    return [lmap item [lsort -integer -index 0 $keyed] { lindex $item 1 }]
}

proc distance {from flop} {
    lassign [$flop getLocation] x y
    expr {abs($x - [lindex $from 0]) + abs($y - [lindex $from 1])}
}

# Each set lays its branches end to end, each branch by height, and cuts
# the line into chains. A unit too long for the room left in a chain gives
# way to the next single flop. The part of each branch in a chain is walked
# in serpentine order, in whichever direction starts nearer the end of the
# part before it.
set chains [lrepeat $scan_chains {}]
set branch_runs [lrepeat $scan_chains 0]
set first_chain 0
foreach branch_set $branch_sets {
    lassign $branch_set has_ring - members flop_count chain_count
    set pending {}
    foreach branch $members {
        if {$branch ne $ring_branch} { lappend pending {*}[by_height [dict get $branch_units $branch]] }
    }

    set order {}
    for {set chain $first_chain} {$chain < $first_chain + $chain_count} {incr chain} { lappend order $chain }
    if {$has_ring} { set order [linsert [lrange $order 0 end-1] 0 [lindex $order end]] }
    set longer [expr {$flop_count - $chain_count * $base}]

    foreach chain $order {
        set room [expr {$base + ([lsearch $order $chain] < $longer)}]
        set ring_part {}
        if {$has_ring && $chain == [lindex $order 0]} {
            set ring_part [concat {*}[serpentine [dict get $branch_units $ring_branch] [expr {3 * [$block getDbUnitsPerMicron]}]]]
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

        set runs [dict create]
        foreach unit $band { dict lappend runs [[[[lindex $unit 0] findITerm CLK] getNet] getName] $unit }
        if {[llength $ring_part]} {
            set from [[lindex $ring_part end] getLocation]
        } else {
            set bterm_box [[$block findBTerm "scan_in\[$chain\]"] getBBox]
            set from [list [$bterm_box xMin] [$bterm_box yMin]]
        }
        set core_part {}
        dict for {branch run} $runs {
            set walk [shortest_serpentine $run]
            set back [lreverse $walk]
            if {[distance $from [lindex $back 0 0]] < [distance $from [lindex $walk 0 0]]} { set walk $back }
            lappend core_part {*}[concat {*}$walk]
            set from [[lindex $core_part end] getLocation]
        }
        lset chains $chain [list $ring_part $core_part]
        lset branch_runs $chain [expr {[dict size $runs] + ([llength $ring_part] > 0)}]
    }
    if {[llength $pending]} { fail "[llength $pending] scan units were left out of the chains" }
    incr first_chain $chain_count
}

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
    puts "scan stitch: chain $chain holds [llength $ring_part] ring_clk and [llength $core_part] core_clk flops on [lindex $branch_runs $chain] clock branches"
}

set changes [expr {[tcl::mathop::+ {*}$branch_runs] - $scan_chains}]
puts "scan stitch: $changes changes of clock branch over [llength $branch_sets] sets of branches"
