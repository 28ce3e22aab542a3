# ==============================================================================
# spares.tcl -- spare cells for metal-only ECOs: plan, placement and check
# ==============================================================================
#
# Sourced by place.tcl, which places the spares after global placement and
# scan stitching, and by check_floorplan.tcl, which holds a database to the
# plan. The plan is computed from the floorplan alone (rows, taps, macros),
# so the check recomputes it on any later database and compares.
#
# Every spare is named spare_<cluster>_<kind>; the tie cell that holds its
# inputs is spare_<cluster>_<kind>_hold on the net spare_<cluster>_<kind>_low
# (a second, high tie of the reset flop is spare_<cluster>_dffr_holdhi on
# spare_<cluster>_dffr_high). A net may not share a cell's name, since the
# written netlist then declares one name twice.

namespace eval spare {
    # Kinds of one full set: name, master and how many per cluster. RVT only.
    variable kinds {
        inv   {INVx2_ASAP7_75t_R       1}
        buf   {BUFx4_ASAP7_75t_R       1}
        delay {HB4xp67_ASAP7_75t_R     1}
        nand2 {NAND2x1_ASAP7_75t_R     1}
        nand3 {NAND3x1_ASAP7_75t_R     1}
        nor2  {NOR2x1_ASAP7_75t_R      1}
        nor3  {NOR3x1_ASAP7_75t_R      1}
        aoi21 {AOI21x1_ASAP7_75t_R     1}
        oai21 {OAI21x1_ASAP7_75t_R     1}
        aoi22 {AOI22x1_ASAP7_75t_R     1}
        oai22 {OAI22x1_ASAP7_75t_R     1}
        xor2  {XOR2x1_ASAP7_75t_R      1}
        xnor2 {XNOR2x1_ASAP7_75t_R     1}
        dff   {SDFHx1_ASAP7_75t_R      2}
        dffr  {DFFASRHQNx1_ASAP7_75t_R 1}
        tiehi {TIEHIx1_ASAP7_75t_R     1}
        tielo {TIELOx1_ASAP7_75t_R     1}
    }
    variable tie_low  TIELOx1_ASAP7_75t_R
    variable tie_high TIEHIx1_ASAP7_75t_R
    # Clock of the spare flops, whose pins become leaves of its tree.
    variable clock    core_clk

    # Three rows of one cluster, west to east; each spare with inputs stands
    # just east of its own tie.
    variable layout {
        {dff0 dff1 inv delay tiehi tielo}
        {dffr xor2 xnor2 buf nand2}
        {nand3 nor2 nor3 aoi21 oai21 aoi22 oai22}
    }
    # One free site between neighbouring groups (a spare with its ties).
    variable gap_sites 1

    # Lattice of cluster centres: rows pitch_y apart, centres 2 pitch_x apart
    # along a row, alternate rows shifted by pitch_x, so that each point lies
    # within (pitch_x + pitch_y) / 2 (Manhattan) of a centre. Each pitch is
    # the largest, at most its bound in um, that divides the core's height or
    # width whole, so that the outer rows and columns lie on the core's edges.
    variable max_pitch_x 18.0
    variable max_pitch_y 21.0

    # Reach of one full set from any point of the rows, in um, and the bound
    # that the plan keeps, below it by the check's sampling error and 0.5 um.
    variable reach       25.0
    variable plan_reach  23.5
    # Sampling of the rows: every sample_x um along each of every
    # sample_rows-th row, and both ends of every row segment.
    variable sample_x    1.0
    variable sample_rows 4
}

# ------------------------------------------------------------------------------
# Cluster contents
# ------------------------------------------------------------------------------

# Members of one cluster: {name master} in layout order, ties included.
proc spare::master_of {member} {
    variable kinds
    set kind [regsub {^dff[0-9]+$} $member dff]
    if {![dict exists $kinds $kind]} { error "no spare kind for $member" }
    return [lindex [dict get $kinds $kind] 0]
}

# The groups of one layout row: each a list of {suffix master} west to east.
proc spare::groups {members} {
    variable tie_low
    variable tie_high
    set groups {}
    foreach member $members {
        set master [spare::master_of $member]
        if {$member in {tiehi tielo}} {
            lappend groups [list [list $member $master]]
        } elseif {$member eq "dffr"} {
            lappend groups [list [list ${member}_hold $tie_low] [list ${member}_holdhi $tie_high] [list $member $master]]
        } else {
            lappend groups [list [list ${member}_hold $tie_low] [list $member $master]]
        }
    }
    return $groups
}

proc spare::row_width {members} {
    variable gap_sites
    set db [ord::get_db]
    set width 0
    set site 0
    foreach group [spare::groups $members] {
        foreach cell $group {
            set master [$db findMaster [lindex $cell 1]]
            if {$master eq "NULL"} { error "no master [lindex $cell 1]" }
            incr width [$master getWidth]
            set site [[$master getSite] getWidth]
        }
    }
    return [expr {$width + $gap_sites * $site * ([llength [spare::groups $members]] - 1)}]
}

# Per type, the number in one cluster (ties that hold inputs not counted).
proc spare::set_counts {} {
    variable kinds
    set counts {}
    dict for {kind entry} $kinds { dict incr counts {*}$entry }
    return $counts
}

# ------------------------------------------------------------------------------
# Floorplan facts
# ------------------------------------------------------------------------------

# Rows by y: a dict of y -> list of {xmin xmax orient site_width}, and the
# spans taken by taps and endcaps, y -> list of {x0 x1}.
proc spare::rows {block} {
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth] [$box yMax]]
    }
    return $rows
}

proc spare::taps {block} {
    set taps {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE_WELLTAP" && ![string match TAPCELL* [$master getName]]} continue
        set box [$inst getBBox]
        dict lappend taps [$box yMin] [list [$box xMin] [$box xMax]]
    }
    return $taps
}

# ------------------------------------------------------------------------------
# Placement of one cluster
# ------------------------------------------------------------------------------

# The cells of one layout row laid west to east from x0 on the row at y,
# each group at the first place that overlaps no taken span (a tap, say):
# a list of {name master x y orient}, or {} where the row does not fit in
# one segment.
proc spare::row_cells {rows taken y x0 prefix members} {
    variable gap_sites
    if {![dict exists $rows $y]} { return {} }
    set segment {}
    foreach candidate [dict get $rows $y] {
        lassign $candidate xmin xmax
        if {$x0 >= $xmin && $x0 < $xmax} { set segment $candidate }
    }
    if {![llength $segment]} { return {} }
    lassign $segment xmin xmax orient site
    set spans [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}]
    set db [ord::get_db]
    set cells {}
    set x $x0
    foreach group [spare::groups $members] {
        set width 0
        foreach cell $group { incr width [[$db findMaster [lindex $cell 1]] getWidth] }
        for {set moved 1} {$moved} {} {
            set moved 0
            foreach span $spans {
                lassign $span a b
                if {$x < $b && $a < $x + $width} {
                    set x [expr {$xmin + $site * int(ceil(double($b - $xmin) / $site))}]
                    set moved 1
                }
            }
        }
        if {$x + $width > $xmax} { return {} }
        foreach cell $group {
            lassign $cell suffix master
            lappend cells [list ${prefix}_$suffix $master $x $y $orient]
            incr x [[$db findMaster $master] getWidth]
        }
        incr x [expr {$gap_sites * $site}]
    }
    return $cells
}

# Cluster number index placed nearest to a centre wanted at (x, y), in dbu:
# its cells, {name master x y orient}, in three neighbouring rows, or {}.
proc spare::find_spot {rows taken widths x y index} {
    variable layout
    set ys [lsort -integer [dict keys $rows]]
    set site   [lindex [dict get $rows [lindex $ys 0]] 0 3]
    set pitch  [expr {[lindex $ys 1] - [lindex $ys 0]}]
    set origin [lindex [dict get $rows [lindex $ys 0]] 0 0]
    set prefix [format "spare_%02d" $index]
    set width  [tcl::mathfunc::max {*}$widths]
    set height [expr {3 * $pitch}]
    # Skipping taps can move a row east by about a micron.
    set slack  1000
    set best {}
    set best_cost 1e30
    set wanted_row [expr {round(double($y - $height / 2 - [lindex $ys 0]) / $pitch)}]
    set wanted_x0  [expr {$origin + $site * round(double($x - $width / 2 - $origin) / $site)}]
    for {set step 0} {$step < 400} {incr step} {
        foreach row_offset [expr {$step ? [list $step -$step] : 0}] {
            set first [expr {$wanted_row + $row_offset}]
            if {$first < 0 || $first + 2 >= [llength $ys]} continue
            set y0 [lindex $ys $first]
            if {[lindex $ys [expr {$first + 2}]] - $y0 != 2 * $pitch} continue
            set dy [expr {abs($y0 + $height / 2 - $y)}]
            if {$dy >= $best_cost} continue
            for {set shift 0} {$shift < 4000} {incr shift} {
                if {$dy + $shift * $site - $slack >= $best_cost} break
                foreach sign [expr {$shift ? {1 -1} : 1}] {
                    set x0 [expr {$wanted_x0 + $sign * $shift * $site}]
                    set cells {}
                    for {set r 0} {$r < 3} {incr r} {
                        set row [spare::row_cells $rows $taken [lindex $ys [expr {$first + $r}]] $x0 $prefix [lindex $layout $r]]
                        if {![llength $row]} { set cells {}; break }
                        lappend cells {*}$row
                    }
                    if {![llength $cells]} continue
                    lassign [spare::centre $cells] cx cy
                    set cost [expr {abs($cx - $x) + abs($cy - $y)}]
                    if {$cost < $best_cost} {
                        set best_cost $cost
                        set best $cells
                    }
                }
            }
        }
        if {[llength $best] && $step * $pitch > $best_cost} break
    }
    return $best
}

# The centre of the box around a cluster's cells, in dbu.
proc spare::centre {cells} {
    set db [ord::get_db]
    set x0 1e30; set y0 1e30; set x1 -1e30; set y1 -1e30
    foreach cell $cells {
        lassign $cell name master x y
        set m [$db findMaster $master]
        set x0 [expr {min($x0, $x)}]
        set y0 [expr {min($y0, $y)}]
        set x1 [expr {max($x1, $x + [$m getWidth])}]
        set y1 [expr {max($y1, $y + [$m getHeight])}]
    }
    return [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
}

proc spare::mark {takenvar cells} {
    upvar $takenvar taken
    set db [ord::get_db]
    foreach cell $cells {
        lassign $cell name master_name x y
        dict lappend taken $y [list $x [expr {$x + [[$db findMaster $master_name] getWidth]}]]
    }
}

# ------------------------------------------------------------------------------
# Reach
# ------------------------------------------------------------------------------

# Sample points of the rows, in dbu: every sample_x um along every
# sample_rows-th row and the last row, at the row's middle, and both ends of
# every segment of those rows.
proc spare::samples {block} {
    variable sample_x
    variable sample_rows
    set dbu [$block getDbUnitsPerMicron]
    set rows [spare::rows $block]
    set ys [lsort -integer [dict keys $rows]]
    set step [expr {round($sample_x * $dbu)}]
    set points {}
    set index 0
    foreach y $ys {
        if {$index % $sample_rows == 0 || $index == [llength $ys] - 1 || $index == 0} {
            foreach segment [dict get $rows $y] {
                lassign $segment xmin xmax orient site ymax
                set ym [expr {($y + $ymax) / 2}]
                for {set x $xmin} {$x < $xmax} {incr x $step} { lappend points $x $ym }
                lappend points $xmax $ym
            }
        }
        incr index
    }
    return $points
}

# The error bound of that sampling, in um: half the spacing along the rows,
# half the spacing across them, and half a row to the row's edge.
proc spare::sampling_error {block} {
    variable sample_x
    variable sample_rows
    set dbu [$block getDbUnitsPerMicron]
    set row [lindex [$block getRows] 0]
    set height [expr {double([[$row getBBox] dy]) / $dbu}]
    return [expr {$sample_x / 2 + $sample_rows * $height / 2 + $height / 2}]
}

# For each cluster, the box of its members' centres: {x0 y0 x1 y1}. A point's
# distance to the farthest member is at most its distance to the box's
# farthest corner.
proc spare::boxes {clusters} {
    set boxes {}
    foreach cells $clusters {
        set xs {}
        set ys {}
        foreach cell $cells {
            lassign $cell name master x y w h
            lappend xs [expr {$x + $w / 2}]
            lappend ys [expr {$y + $h / 2}]
        }
        lappend boxes [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
    }
    return $boxes
}

# Each sample's reach, in dbu, given the reach so far (empty at first): the
# least, over clusters, of its distance to the cluster's farthest corner.
proc spare::reach_update {points best boxes} {
    if {![llength $best]} { set best [lrepeat [expr {[llength $points] / 2}] 1e30] }
    set updated {}
    foreach {px py} $points old $best {
        foreach box $boxes {
            lassign $box x0 y0 x1 y1
            set d [expr {max(abs($px - $x0), abs($px - $x1)) + max(abs($py - $y0), abs($py - $y1))}]
            if {$d < $old} { set old $d }
        }
        lappend updated $old
    }
    return $updated
}

# The worst sampled reach, in dbu, and where: {reach x y}.
proc spare::worst {points best} {
    set worst -1
    set where {0 0}
    foreach {px py} $points value $best {
        if {$value > $worst} {
            set worst $value
            set where [list $px $py]
        }
    }
    return [list $worst {*}$where]
}

# ------------------------------------------------------------------------------
# Plan
# ------------------------------------------------------------------------------

# Clusters of the plan, each a list of {name master x y orient}: first on the
# lattice, each moved to the nearest spot that fits, then one more at the
# worst sampled point while any lies beyond the plan's reach.
proc spare::plan {block} {
    variable layout
    variable max_pitch_x
    variable max_pitch_y
    variable plan_reach
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set rows [spare::rows $block]
    set taken [spare::taps $block]
    set widths [lmap members $layout { spare::row_width $members }]
    set db [ord::get_db]

    # Pitches across and along: the core's height and half its width in
    # whole steps of at most max_pitch.
    set height [expr {[$core yMax] - [$core yMin]}]
    set width  [expr {[$core xMax] - [$core xMin]}]
    set steps_y [expr {int(ceil(double($height) / ($max_pitch_y * $dbu)))}]
    set steps_x [expr {int(ceil(double($width) / (2 * $max_pitch_x * $dbu)))}]
    set pitch_y [expr {double($height) / $steps_y}]
    set pitch_x [expr {double($width) / (2 * $steps_x)}]

    set clusters {}
    set index 0
    for {set k 0} {$k <= $steps_y} {incr k} {
        set y [expr {[$core yMin] + round($k * $pitch_y)}]
        for {set j [expr {$k % 2}]} {$j <= 2 * $steps_x} {incr j 2} {
            set x [expr {[$core xMin] + round($j * $pitch_x)}]
            set cells [spare::find_spot $rows $taken $widths $x $y $index]
            if {![llength $cells]} { error "no spot for a spare cluster near [expr {$x / $dbu}] [expr {$y / $dbu}]" }
            spare::mark taken $cells
            lappend clusters $cells
            incr index
        }
    }

    set points [spare::samples $block]
    set limit [expr {round($plan_reach * $dbu)}]
    set best [spare::reach_update $points {} [spare::boxes [spare::sized $clusters]]]
    for {set added 0} {$added < 100} {incr added} {
        lassign [spare::worst $points $best] reach x y
        if {$reach <= $limit} break
        set cells [spare::find_spot $rows $taken $widths $x $y $index]
        if {![llength $cells]} { error "no spot for a spare cluster near [expr {$x / $dbu}] [expr {$y / $dbu}]" }
        spare::mark taken $cells
        lappend clusters $cells
        set best [spare::reach_update $points $best [spare::boxes [spare::sized [list $cells]]]]
        incr index
    }
    if {$reach > $limit} { error "the spare plan does not reach every row" }
    return $clusters
}

# Clusters with each cell's width and height appended.
proc spare::sized {clusters} {
    set db [ord::get_db]
    lmap cells $clusters {
        lmap cell $cells {
            set master [$db findMaster [lindex $cell 1]]
            list {*}[lrange $cell 0 3] [$master getWidth] [$master getHeight]
        }
    }
}

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

# Creates the planned cells, places them FIRM, joins each spare's inputs to
# its tie and the flops' clock pins to the clock port's net, and gives the
# gates, ties and tie nets dont_touch. The flops are left free of
# dont_touch, which the clock tree builder refuses (ODB-0370).
proc spare::place {block} {
    variable clock
    set db [ord::get_db]
    set clock_net [[$block findBTerm $clock] getNet]
    if {$clock_net eq "NULL"} { error "no net on the $clock port" }
    set clusters [spare::plan $block]
    set count 0
    foreach cells $clusters {
        foreach cell $cells {
            lassign $cell name master_name x y orient
            set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
            if {$inst eq "NULL"} { error "could not create $name" }
            $inst setOrient $orient
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
            incr count
        }
        foreach cell $cells {
            set name [lindex $cell 0]
            set inst [$block findInst $name]
            if {[spare::is_hold $name]} continue
            set low  [$block findInst ${name}_hold]
            set high [$block findInst ${name}_holdhi]
            if {$low eq "NULL"} continue
            set low_net [odb::dbNet_create $block ${name}_low]
            [$low findITerm L] connect $low_net
            set high_net NULL
            if {$high ne "NULL"} {
                set high_net [odb::dbNet_create $block ${name}_high]
                [$high findITerm H] connect $high_net
            }
            # The reset flop is held in reset: RESETN low, SETN high. Flop
            # clocks join core_clk, since an unclocked register pin fails
            # the timing checks.
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal]} continue
                set pin [[$iterm getMTerm] getName]
                if {$pin eq "CLK"} {
                    $iterm connect $clock_net
                } elseif {$pin eq "SETN"} {
                    if {$high_net eq "NULL"} { error "$name has no high tie for SETN" }
                    $iterm connect $high_net
                } else {
                    $iterm connect $low_net
                }
            }
            $low_net setDoNotTouch 1
            if {$high_net ne "NULL"} { $high_net setDoNotTouch 1 }
        }
    }

    # Supply pins join the grid's nets before dont_touch is set, since
    # global_connect passes over dont_touch cells (ODB-0383).
    global_connect
    foreach cells $clusters {
        foreach cell $cells {
            set inst [$block findInst [lindex $cell 0]]
            if {![string match {SDFH*} [lindex $cell 1]] && ![string match {DFF*} [lindex $cell 1]]} { $inst setDoNotTouch 1 }
        }
    }
    return [list [llength $clusters] $count]
}

# ------------------------------------------------------------------------------
# Check
# ------------------------------------------------------------------------------

# Holds a database to the plan; returns a list of {ok item detail}.
proc spare::check {block} {
    variable reach
    variable clock
    set dbu [$block getDbUnitsPerMicron]
    set db [ord::get_db]
    set results {}
    set clusters [spare::plan $block]

    # Count per type, place, orientation, master and fixed status.
    set planned {}
    set wrong_place {}
    set missing {}
    set wrong_master {}
    set loose {}
    foreach cells $clusters {
        foreach cell $cells {
            lassign $cell name master_name x y orient
            dict set planned $name 1
            set inst [$block findInst $name]
            if {$inst eq "NULL"} { lappend missing $name; continue }
            if {[[$inst getMaster] getName] ne $master_name} { lappend wrong_master "$name ([[$inst getMaster] getName])" }
            lassign [$inst getLocation] ix iy
            if {$ix != $x || $iy != $y || [$inst getOrient] ne $orient} { lappend wrong_place $name }
            if {[$inst getPlacementStatus] ne "FIRM"} { lappend loose "$name ([$inst getPlacementStatus])" }
        }
    }
    set extra {}
    set by_type {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![string match spare_* $name]} continue
        if {![dict exists $planned $name]} { lappend extra $name }
        if {[spare::is_hold $name]} { dict incr by_type hold; continue }
        dict incr by_type [[$inst getMaster] getName]
    }
    set count [llength $clusters]
    set counts_ok 1
    set text {}
    dict for {master per} [spare::set_counts] {
        set found [expr {[dict exists $by_type $master] ? [dict get $by_type $master] : 0}]
        if {$found != $per * $count} { set counts_ok 0 }
        lappend text "[regsub {_ASAP7_75t_R$} $master {}] $found"
    }
    lappend results [list $counts_ok "spare count by type" "$count clusters, [join $text {, }] (planned [join [lmap {m p} [spare::set_counts] {expr {$p * $count}}] /])"]
    lappend results [list [expr {![llength $missing] && ![llength $extra]}] "spare cells of the plan" \
        "[dict size $planned] planned, [llength $missing] missing [lrange $missing 0 2], [llength $extra] not planned [lrange $extra 0 2]"]
    lappend results [list [expr {![llength $wrong_master]}] "spare masters" "[llength $wrong_master] resized or swapped [lrange $wrong_master 0 2]"]
    lappend results [list [expr {![llength $wrong_place]}] "spare places" "[llength $wrong_place] moved or turned [lrange $wrong_place 0 2]"]
    lappend results [list [expr {![llength $loose]}] "spare fixed status" "[llength $loose] not FIRM [lrange $loose 0 2]"]

    # Reach of one full set, from the cells as they stand.
    set present {}
    foreach cells $clusters {
        set cluster {}
        set complete 1
        foreach cell $cells {
            set name [lindex $cell 0]
            if {[spare::is_hold $name]} continue
            set inst [$block findInst $name]
            if {$inst eq "NULL"} { set complete 0; continue }
            set box [$inst getBBox]
            lappend cluster [list $name [[$inst getMaster] getName] [$box xMin] [$box yMin] [$box getDX] [$box getDY]]
        }
        if {$complete} { lappend present $cluster }
    }
    set points [spare::samples $block]
    lassign [spare::worst $points [spare::reach_update $points {} [spare::boxes $present]]] worst wx wy
    set error [spare::sampling_error $block]
    set worst_um [expr {double($worst) / $dbu}]
    lappend results [list [expr {[llength $present] && $worst_um + $error <= $reach}] "spare reach" \
        [format "one full set within %.2f um of every sampled row point (%d points, worst at %.1f %.1f), %.2f um with the sampling error, at most %.0f um" \
            $worst_um [expr {[llength $points] / 2}] [expr {double($wx) / $dbu}] [expr {double($wy) / $dbu}] [expr {$worst_um + $error}] $reach]]

    # Inputs tied, outputs open, flops out of the chains.
    set floating {}
    set railed {}
    set unclocked {}
    set unpowered {}
    set clocks 0
    set driven {}
    set ties_bad {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![string match spare_* $name]} continue
        set tie [spare::is_hold $name]
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ne [$iterm getSigType]} { lappend unpowered $name/[[$iterm getMTerm] getName] }
                continue
            }
            set net [$iterm getNet]
            set pin [[$iterm getMTerm] getName]
            if {[$iterm isInputSignal]} {
                if {$net eq "NULL"} { lappend floating $name/$pin; continue }
                if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} { lappend railed $name/$pin; continue }
                if {$pin eq "CLK"} {
                    incr clocks
                    if {[spare::clock_root $net] ne $clock} { lappend unclocked "$name/$pin ([$net getName])" }
                    continue
                }
                set drivers [lmap other [$net getITerms] { expr {[$other isOutputSignal] ? [[$other getInst] getName] : [continue]} }]
                if {[llength $drivers] != 1 || ![spare::is_hold [lindex $drivers 0]] || [llength [$net getBTerms]]} {
                    lappend floating "$name/$pin ([$net getName])"
                }
            } elseif {[$iterm isOutputSignal]} {
                if {$tie} {
                    # A tie holds only the inputs of its own spare.
                    set owner [regsub {_hold(hi)?$} $name ""]
                    if {$net eq "NULL"} { lappend ties_bad "$name open"; continue }
                    foreach other [$net getITerms] {
                        if {[$other getInst] ne $inst && [[$other getInst] getName] ne $owner} { lappend ties_bad "$name drives [[$other getInst] getName]" }
                    }
                    if {[llength [$net getBTerms]]} { lappend ties_bad "$name drives a port" }
                } elseif {$net ne "NULL"} {
                    lappend driven "$name/$pin ([$net getName])"
                }
            }
        }
    }
    lappend results [list [expr {![llength $floating] && ![llength $railed]}] "spare inputs tied" \
        "[llength $floating] not held by their own tie [lrange $floating 0 2], [llength $railed] on a rail [lrange $railed 0 2]"]
    lappend results [list [expr {![llength $unpowered]}] "spare supply pins" "[llength $unpowered] not on their supply net [lrange $unpowered 0 2]"]
    lappend results [list [expr {$clocks && ![llength $unclocked]}] "spare flop clocks" "$clocks clock pins, [llength $unclocked] not on the $clock tree [lrange $unclocked 0 2]"]
    lappend results [list [expr {![llength $ties_bad]}] "spare ties" "[llength $ties_bad] holding more than their spare [lrange $ties_bad 0 2]"]
    lappend results [list [expr {![llength $driven]}] "spare outputs open" "[llength $driven] connected [lrange $driven 0 2]"]
    return $results
}

proc spare::is_spare {inst} {
    string match spare_* [$inst getName]
}

# The clock port that a clock net comes from, through the tree's buffers,
# inverters and clock gates, or "".
proc spare::clock_root {net} {
    for {set depth 0} {$depth < 100 && $net ne "NULL"} {incr depth} {
        if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return "" }
        set master [[$driver getMaster] getName]
        if {[regexp {^(BUF|INV)} $master]} {
            set net [[$driver findITerm A] getNet]
        } elseif {[string match ICG* $master]} {
            set net [[$driver findITerm CLK] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# A tie that holds a spare's inputs, by name.
proc spare::is_hold {name} {
    regexp {^spare_.*_hold(hi)?$} $name
}
