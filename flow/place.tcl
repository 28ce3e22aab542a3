# ==============================================================================
# place.tcl -- global and detailed placement
# ==============================================================================

source flow/settings.tcl
source flow/load.tcl
suppress_message STA 1212
load_stage $build_dir/3_pdn.odb
set block [ord::get_db_block]

set_dont_use $dont_use
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] 0.25

# ------------------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------------------

global_placement -density $place_density -pad_left 1 -pad_right 1 -timing_driven
source flow/scan_stitch.tcl

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------

# The spares are placed once the chains are stitched, so no spare flop joins
# a chain, and before any repair or legalization, so that every later stage
# finds them FIRM and dont_touch and places its own cells around them. The
# plan follows from the floorplan alone (flow/spares.tcl).
source flow/spares.tcl
lassign [spare::place $block] clusters spares
set spare_area 0.0
set design_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    set area [expr {double([$master getWidth]) * [$master getHeight] / 1e6}]
    if {[spare::is_spare $inst]} { set spare_area [expr {$spare_area + $area}] } else { set design_area [expr {$design_area + $area}] }
}
puts [format "spares: %d clusters, %d cells, %.1f um2, %.2f%% of the design's %.1f um2 of standard cells" \
    $clusters $spares $spare_area [expr {100 * $spare_area / $design_area}] $design_area]
write_stage $build_dir/4_1_global.odb

# ------------------------------------------------------------------------------
# Port buffers and electrical repair
# ------------------------------------------------------------------------------

estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_R

# buffer_ports passes over inputs held by case analysis, so the test
# controls get their buffers one by one.
foreach port {scan_en test_mode} {
    set bterm [$block findBTerm $port]
    insert_buffer -net [get_nets [[$bterm getNet] getName]] -buffer_cell BUFx4_ASAP7_75t_R -buffer_name ${port}_buffer
}

# Where ports shared one net, buffer_ports gives each port a new net and
# leaves a port's name on the inner net, which a written netlist then joins
# to the port. Such inner nets are renamed.
foreach bterm [$block getBTerms] {
    set net [$block findNet [$bterm getName]]
    if {$net ne "NULL" && $net ne [$bterm getNet]} { $net rename "[$bterm getName]_inner" }
}

# repair_design passes over nets held by case analysis, which leaves the
# scan enable unbuffered, so the test controls are released for it.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]

# ------------------------------------------------------------------------------
# Detailed placement
# ------------------------------------------------------------------------------

detailed_placement
optimize_mirroring
tee -quiet -variable text {check_placement -verbose}
puts $text
if {[regexp -nocase {violation|error} $text]} { fail "placement is not legal" }

write_stage $build_dir/4_place.odb
write_def $build_dir/4_place.def

# ------------------------------------------------------------------------------
# Timing
# ------------------------------------------------------------------------------

estimate_parasitics -placement
check_constrained

set report $build_dir/reports/place_timing.txt
file mkdir [file dirname $report]
file delete $report
report_worst_slack -max -digits 1 >> $report
report_tns -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay max -fields {slew cap fanout} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

puts [exec cat $report]
report_design_area
