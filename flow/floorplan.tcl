# ==============================================================================
# floorplan.tcl -- outline, macros, pins, taps and scan flops
# ==============================================================================

source flow/settings.tcl
source flow/load.tcl
suppress_message STA 1212
set_thread_count $threads

read_kit SS
read_verilog $build_dir/1_synth.v
link_design $design
set_parasitics
read_constraints func
check_constrained

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

set margin   $core_margin
set starting [expr {($cell_area + $macro_area) / $core_width / $core_height}]

puts [format "floorplan: cells %.1f um2, macros %.1f um2" $cell_area $macro_area]
puts [format "floorplan: core %.2f x %.2f um (%.1f um2), die %.2f x %.2f um, starting utilization %.1f%%" \
    $core_width $core_height [expr {$core_width * $core_height}] $die_width $die_height [expr {100 * $starting}]]
if {abs($die_width - $core_width - 2 * $margin) > 1e-6 || abs($die_height - $core_height - 2 * $margin) > 1e-6} {
    fail "die and core differ from the margin of $margin um"
}
if {$starting < $utilization - 0.01 || $starting > $utilization_max} {
    fail [format "starting utilization %.1f%% lies outside %.0f%% to %.0f%%" [expr {100 * $starting}] [expr {100 * $utilization - 1}] [expr {100 * $utilization_max}]]
}

# Each tie cell drives one pin. This comes before the buffers are removed,
# since one tie can feed buffers to several ports.
repair_tie_fanout -separation 1 TIELOx1_ASAP7_75t_R/L
repair_tie_fanout -separation 1 TIEHIx1_ASAP7_75t_R/H

# The new ties are put beside loads that have no place yet, outside the
# rows, so they are left unplaced for global placement.
foreach inst [$block getInsts] {
    if {[string match TIE* [[$inst getMaster] getName]]} { $inst setPlacementStatus NONE }
}

# ABC strings the fanout buffers of wide selects in chains of ten, up to a
# nanosecond deep, so every synthesis buffer is removed here and
# repair_design builds placed trees after global placement.
remove_buffers

initialize_floorplan -site $site \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
odb::dbDoubleProperty_create [ord::get_db_block] starting_utilization $starting

set core_left  $margin
set core_right [expr {$margin + $core_width}]
set core_top   [expr {$margin + $core_height}]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

set capture [capture_banks $block]
set matrix  [matrix_banks $block]
set capture_master [[dict get $capture main] getMaster]
set matrix_master  [[dict get $matrix bank0] getMaster]
set capture_width  [expr {double([$capture_master getWidth]) / $dbu}]
set capture_height [expr {double([$capture_master getHeight]) / $dbu}]
set matrix_width   [expr {double([$matrix_master getWidth]) / $dbu}]
set matrix_height  [expr {double([$matrix_master getHeight]) / $dbu}]

set strip [expr {$core_height - $capture_height}]
puts [format "floorplan: south strip below the capture banks %.2f um" $strip]
if {$strip < 4 * $macro_halo} { fail "the core is too low for the capture banks" }

# x positions are snapped to 0.432 um, a whole number of sites and of M5 tracks.
proc snap {x} { expr {0.432 * round($x / 0.432)} }

# MAIN stands against the west edge and faces PEAK across the packer channel.
# PEAK and OBS stand back to back, and OBS faces the basis generator.
set main_x [snap $core_left]
set peak_x [snap [expr {$main_x + $capture_width + $channel_width}]]
set obs_x  [snap [expr {$peak_x + $capture_width + 2 * $macro_halo}]]
set capture_y [expr {$core_top - $capture_height}]

place_macro -macro_name [[dict get $capture main] getName] -location [list $main_x $capture_y] -orientation MY
place_macro -macro_name [[dict get $capture peak] getName] -location [list $peak_x $capture_y] -orientation R0
place_macro -macro_name [[dict get $capture obs]  getName] -location [list $obs_x  $capture_y] -orientation MY

# The matrix banks face each other across the lane channel, halfway between
# OBS and the east edge, so the basis generator lies west of them and the
# gain, delay and output units east.
set obs_right  [expr {$obs_x + $capture_width}]
set pair_width [expr {2 * $matrix_width + $matrix_channel}]
set bank0_x    [snap [expr {$obs_right + ($core_right - $obs_right - $pair_width) / 2}]]
set bank1_x    [snap [expr {$bank0_x + $matrix_width + $matrix_channel}]]
set matrix_y   [expr {$core_top - $matrix_height}]

place_macro -macro_name [[dict get $matrix bank0] getName] -location [list $bank0_x $matrix_y] -orientation MY
place_macro -macro_name [[dict get $matrix bank1] getName] -location [list $bank1_x $matrix_y] -orientation R0

foreach inst [concat [dict values $capture] [dict values $matrix]] {
    set box [$inst getBBox]
    puts [format "floorplan: %-36s %-3s at %8.3f %8.3f" [$inst getName] [$inst getOrient] \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
    if {[$box yMax] != round($core_top * $dbu)} { fail "[$inst getName] is not flush with the north edge" }
    $inst setPlacementStatus FIRM
}

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

# South pins spread evenly along the edge, in the DFE's order. Ring pins sit
# on the west edge below MAIN, test pins along the whole east edge.
proc place_edge {names edge low high} {
    global pin_layer_h pin_layer_v die_width
    set count [llength $names]
    set pitch [expr {($high - $low) / $count}]
    set index 0
    foreach name $names {
        set position [expr {$low + ($index + 0.5) * $pitch}]
        if {$edge eq "south"} {
            set x [expr {0.012 + 0.048 * round(($position - 0.012) / 0.048)}]
            place_pin -pin_name $name -layer $pin_layer_v -location [list $x 0.12] -pin_size {0.024 0.24}
        } else {
            set y [expr {0.012 + 0.048 * round(($position - 0.012) / 0.048)}]
            set x [expr {$edge eq "west" ? 0.12 : $die_width - 0.12}]
            place_pin -pin_name $name -layer $pin_layer_h -location [list $x $y] -pin_size {0.24 0.024}
        }
        incr index
    }
}

set pins [dfe_pins $block]
place_edge [dict get $pins south] south $core_left $core_right
place_edge [dict get $pins west]  west  $margin [expr {$capture_y - $macro_halo}]
place_edge [dict get $pins east]  east  $margin $core_top

# ------------------------------------------------------------------------------
# Taps
# ------------------------------------------------------------------------------

# Rows are cut around each macro by its halo, and rows shorter than 14 um
# are dropped because they would get no tap.
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width 14

# ------------------------------------------------------------------------------
# Scan flops
# ------------------------------------------------------------------------------

source flow/scan_swap.tcl

# ------------------------------------------------------------------------------
# Checks and write
# ------------------------------------------------------------------------------

set macros [concat [dict values $capture] [dict values $matrix]]
foreach inst $macros {
    set box [$inst getBBox]
    set core [$block getCoreArea]
    if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
        fail "[$inst getName] leaves the core"
    }
    foreach other $macros {
        if {$other eq $inst} continue
        set second [$other getBBox]
        if {[$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] && [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
            fail "[$inst getName] overlaps [$other getName]"
        }
    }
}

report_design_area
write_stage $build_dir/2_floorplan.odb
