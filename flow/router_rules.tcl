# ==============================================================================
# router_rules.tcl -- router rules that the kit's technology LEF states too
# loosely for the DRC deck
# ==============================================================================
#
# The detailed router reads its rules from the database's technology and the
# cells' abstracts, so the values set here stay in 7_route.odb and every later
# database, and the ECO's routing pass obeys them too. The kit's files are not
# changed, and neither the DEF nor the GDS carries anything added here.
#
# End-of-line keep-out, M4 to M7 (deck M4.S.5 and M5.S.5, "parallel run
# length of two M4 [M5] on adjacent tracks: 44 nm"). The LEF's side extension
# of 0.02425 um (M4, M5) and 0.03225 um (M6, M7) reads as 24 and 32 database
# units at 1000 units per um, which is exactly the spacing to the adjacent
# track. The router's test for a corner inside the keep-out excludes the
# boundary, so a neighbour whose end overlaps this wire's end by 1 nm on the
# next track passes the router and fails the deck. One unit more closes it.
#
# M4 tip to tip beside the grid's stacked vias (deck M4.S.3 and M4.S.4,
# "horizontal tip-to-tip spacing between two M4 on adjacent tracks: 40 nm").
# The deck grows each M4 end by 48 nm across the track and flags a facing end
# less than 40 nm away whose wire lies less than 48 nm to the side. Routed
# wires sit on tracks 24 or 72 nm apart, but the grid's M4 landings of the
# M2-to-M5 stacks sit on the rail's centre line, off the tracks, 42 nm from
# the nearest routed wire. M4's side extension is therefore 48 nm, the deck's
# own distance: a routed end then keeps 48 nm (the LEF's forward extension)
# from a landing's end that lies less than 48 nm to its side. Only shapes off
# the track grid lie between 24 and 48 nm to the side, so routed wires among
# themselves see the same rule as before.
#
# V1 spacing (deck V1.S.4, 27 nm corner to corner between a V1 with an M2
# end cap and one without; V1.S.2 allows 23 nm between two with end caps,
# V1.S.3 asks 30 nm between two without). The LEF gives 18 nm. The router's
# access vias then stand 18 to 26 nm from the cells' own V1 shapes (SDFHx1
# above all). 27 nm is taken for every pair.
#
# Access vias inside the pin (detailed_route -via_in_pin_bottom_layer M1
# -via_in_pin_top_layer M1): the access via's cut is centred on the cell's M1
# pin, so that its landing does not reach far past the pin towards the cell's
# other M1 shapes (deck M1.S.2). The cut is centred on an M2 track, and an
# 18 nm horizontal pin bar lies 9 nm off the track in every row, so the
# landing (2 nm beyond an 18 nm cut) still reaches 11 nm past one side of
# the bar.
#
# Corner guards (deck M1.S.6, 20 nm corner to corner between two M1 shapes;
# the LEF's corner spacing is 18 nm). In AOI21x1 and OAI21x1 the short Y bar
# at either end of the cell lies 18 nm across and 9 nm along from a convex
# corner of B. An access via on that bar whose landing reaches past the bar
# towards B stands 19.3 nm from B's corner: the router accepts it and the
# deck does not. Each such corner of B gets an M1 obstruction square in the
# cell's abstract, reaching 2 nm past the corner both ways. A landing corner
# less than 20 nm from B's corner is then less than 18 nm from the square,
# which the router refuses, while landings 20 nm or more away stay open. The
# squares are added to the masters in the database; the database cannot
# remove a master's obstruction again, so they stay in every later database
# (the sign-off's layout, DEF and GDS do not carry them: they describe no
# drawn shape).

set router_keepout_side {M4 48 M5 25 M6 33 M7 33}
# master name pattern, pin, convex corners of that pin (um, cell coordinates)
set router_corner_guards {
    AOI21x1_ASAP7_75t_* B {{0.072 0.207} {0.360 0.207}}
    OAI21x1_ASAP7_75t_* B {{0.072 0.063} {0.360 0.063}}
}
set router_corner_reach 2
set router_v1_spacing   27
set router_pin_flags    {-via_in_pin_bottom_layer M1 -via_in_pin_top_layer M1}

proc tighten_router_rules {} {
    global router_keepout_side router_v1_spacing
    set tech [ord::get_db_tech]
    if {[$tech getDbUnitsPerMicron] != 1000} { fail "router rules: the values below assume 1000 database units per um" }
    foreach {layer side} $router_keepout_side {
        set rules [[$tech findLayer $layer] getTechLayerEolKeepOutRules]
        if {[llength $rules] != 1} { fail "router rules: $layer has [llength $rules] end-of-line keep-out rules, not one" }
        set rule [lindex $rules 0]
        puts "router rules: $layer end-of-line keep-out side extension [$rule getSideExt] -> $side"
        $rule setSideExt $side
    }
    set rules [[$tech findLayer V1] getV54SpacingRules]
    if {[llength $rules] != 1} { fail "router rules: V1 has [llength $rules] spacing rules, not one" }
    set rule [lindex $rules 0]
    puts "router rules: V1 spacing [$rule getSpacing] -> $router_v1_spacing"
    $rule setSpacing $router_v1_spacing
    guard_pin_corners
}

# true if the point lies on the boundary of the union of the rectangles and
# exactly one of the four unit squares around it is covered: a convex corner
proc convex_corner {boxes x y} {
    set covered 0
    foreach {dx dy} {1 1 1 -1 -1 1 -1 -1} {
        set px [expr {$x + 0.5 * $dx}]
        set py [expr {$y + 0.5 * $dy}]
        foreach b $boxes {
            lassign $b x1 y1 x2 y2
            if {$px > $x1 && $px < $x2 && $py > $y1 && $py < $y2} { incr covered; break }
        }
    }
    return [expr {$covered == 1}]
}

proc guard_pin_corners {} {
    global router_corner_guards router_corner_reach
    set db [ord::get_db]
    set m1 [[ord::get_db_tech] findLayer M1]
    set used {}
    foreach inst [[ord::get_db_block] getInsts] { dict set used [[$inst getMaster] getName] 1 }
    foreach {pattern pin corners} $router_corner_guards {
        set masters 0
        foreach lib [$db getLibs] {
            foreach master [$lib getMasters] {
                set name [$master getName]
                if {![string match $pattern $name]} continue
                incr masters
                set mterm [$master findMTerm $pin]
                if {$mterm eq "NULL"} { fail "router rules: $name has no pin $pin" }
                set boxes {}
                foreach mpin [$mterm getMPins] {
                    foreach box [$mpin getGeometry] {
                        if {[$box getTechLayer] eq $m1} { lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
                    }
                }
                set existing {}
                foreach box [$master getObstructions] {
                    if {[$box getTechLayer] eq $m1} { lappend existing [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
                }
                set added 0
                foreach corner $corners {
                    set x [expr {round([lindex $corner 0] * 1000)}]
                    set y [expr {round([lindex $corner 1] * 1000)}]
                    if {![convex_corner $boxes $x $y]} { fail "router rules: ($x, $y) is not a convex M1 corner of $name/$pin" }
                    set r $router_corner_reach
                    set square [list [expr {$x - $r}] [expr {$y - $r}] [expr {$x + $r}] [expr {$y + $r}]]
                    if {$square in $existing} continue
                    odb::dbBox_create $master $m1 {*}$square
                    incr added
                }
                if {[dict exists $used $name]} { puts "router rules: $name/$pin corner guards added $added (placed in the design)" }
            }
        }
        if {$masters == 0} { fail "router rules: no master matches $pattern" }
    }
}
