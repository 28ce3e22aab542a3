# ==============================================================================
# router_rules.tcl -- router rules that the kit's technology LEF states too
# loosely for the DRC deck
# ==============================================================================
#
# The detailed router reads its rules from the database's technology, so the
# values set here stay in 7_route.odb and every later database, and the
# ECO's routing pass obeys them too. The kit's files are not changed.
#
# End-of-line keep-out, M4 to M7 (deck M4.S.5 and M5.S.5, "parallel run
# length of two M4 [M5] on adjacent tracks: 44 nm"). The LEF's side extension
# of 0.02425 um (M4, M5) and 0.03225 um (M6, M7) reads as 24 and 32 database
# units at 1000 units per um, which is exactly the spacing to the adjacent
# track. The router's test for a corner inside the keep-out excludes the
# boundary, so a neighbour whose end overlaps this wire's end by 1 nm on the
# next track passes the router and fails the deck. One unit more closes it.
#
# V1 spacing (deck V1.S.4, 27 nm corner to corner between a V1 with an M2
# end cap and one without; V1.S.2 allows 23 nm between two with end caps,
# V1.S.3 asks 30 nm between two without). The LEF gives 18 nm. The router's
# access vias then stand 18 to 26 nm from the cells' own V1 shapes (SDFHx1
# above all). 27 nm is taken for every pair.
#
# Access vias inside the pin (detailed_route -via_in_pin_bottom_layer M1
# -via_in_pin_top_layer M1): the VIA12 landing then lies on the cell's M1 pin,
# so that it does not reach past the pin's end towards the cell's other M1
# shapes (deck M1.S.2 and M1.S.6).

set router_keepout_side {M4 25 M5 25 M6 33 M7 33}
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
}
