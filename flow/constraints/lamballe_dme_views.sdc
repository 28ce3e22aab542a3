# ==============================================================================
# lamballe_dme_views.sdc -- func constraints for the timing models
# ==============================================================================

# The timing model takes the slew that a driving cell gives a clock port into
# every arc, while the top drives these pins from its own tree. The main
# constraints are therefore read with set_driving_cell kept off the two clock
# ports, which stay ideal. Everything else is as signed off.
set views_clock_ports {core_clk ring_clk}

rename set_driving_cell views_set_driving_cell
proc set_driving_cell {args} {
    set kept {}
    foreach port [get_ports [lindex $args end]] {
        if {[get_full_name $port] ni $::views_clock_ports} { lappend kept $port }
    }
    views_set_driving_cell {*}[lrange $args 0 end-1] $kept
}

set views_failed [catch {source flow/constraints/lamballe_dme.sdc} views_message]
rename set_driving_cell {}
rename views_set_driving_cell set_driving_cell
if {$views_failed} { error "lamballe_dme_views.sdc: $views_message" }

# Clock ports left ideal
foreach port $views_clock_ports {
    if {[get_property [get_ports $port] slew_max] != 0} { error "lamballe_dme_views.sdc: $port still has a driving cell" }
}
