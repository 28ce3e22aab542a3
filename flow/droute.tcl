# ==============================================================================
# droute.tcl -- detailed routing and antenna check
# ==============================================================================

source flow/settings.tcl
source flow/load.tcl
source flow/router_rules.tcl
set_thread_count $threads

read_db $build_dir/6_grt.odb
set block [ord::get_db_block]
tighten_router_rules

# ------------------------------------------------------------------------------
# Detailed routing
# ------------------------------------------------------------------------------

file mkdir $build_dir/reports
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
detailed_route -output_drc $build_dir/reports/route_drc.rpt {*}$router_pin_flags \
    -drc_report_iter_step 5 -verbose 1

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

# The kit's technology LEF carries no antenna rules, so the check is run to
# show that it finds nothing rather than to drive repairs.
tee -quiet -variable text {check_antennas -verbose -report_file $build_dir/reports/route_antennas.txt}
puts $text
if {![regexp -line {Found (\d+) net violations} $text -> antenna_nets]} { set antenna_nets [expr {[regexp -nocase {violation} $text] ? -1 : 0}] }
if {$antenna_nets != 0} { fail "check_antennas reports violations, listed in route_antennas.txt" }

set violations 0
if {[file exists $build_dir/reports/route_drc.rpt]} {
    set channel [open $build_dir/reports/route_drc.rpt]
    set violations [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
}
puts "detailed routing left $violations violations"

# Markers left here go to the ECO stage, whose own routing pass must clear
# them, and the sign-off's routing check judges the result.
if {![design_is_routed]} { fail "the design has unrouted nets" }
write_stage $build_dir/7_route.odb
