# ==============================================================================
# settings.tcl -- kit paths and flow settings by stage
# ==============================================================================

# ------------------------------------------------------------------------------
# Design and kit
# ------------------------------------------------------------------------------

set design       lamballe_dme
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM
set lef_dir      $platform_dir/lef
set build_dir    [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/$design"}]
set threads      [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

set tech_lef     $lef_dir/asap7_tech_1x_201209.lef
set macro_masters {fakeram_256x128 fakeregfile_128x64}

# Liberty of one corner (SS, TT, FF) and a list of Vt tags (R, L, SL).
proc liberty_files {corner vts} {
    global lib_dir
    set files {}
    foreach vt $vts {
        set tag [dict get {R RVT L LVT SL SLVT} $vt]
        lappend files $lib_dir/asap7sc7p5t_AO_${tag}_${corner}_nldm_211120.lib.gz \
                      $lib_dir/asap7sc7p5t_INVBUF_${tag}_${corner}_nldm_220122.lib.gz \
                      $lib_dir/asap7sc7p5t_OA_${tag}_${corner}_nldm_211120.lib.gz \
                      $lib_dir/asap7sc7p5t_SIMPLE_${tag}_${corner}_nldm_211120.lib.gz \
                      $lib_dir/asap7sc7p5t_SEQ_${tag}_${corner}_nldm_220123.lib
    }
    return $files
}

# The macros have typical views only, used at every corner.
set macro_libs [list $lib_dir/fakeram_256x128.lib $lib_dir/fakeregfile_128x64.lib]
set macro_lefs [list $lef_dir/fakeram_256x128.lef $lef_dir/fakeregfile_128x64.lef]

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

# RVT comes first, so flops and tie cells are RVT.
set synth_vts    {R L}
set synth_corner SS
set clock_period 1000

# DFFHQx4 has no scan twin, and the xp cells crowd the pins.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

set tie_high     {TIEHIx1_ASAP7_75t_R H}
set tie_low      {TIELOx1_ASAP7_75t_R L}
set abc_driver   BUFx2_ASAP7_75t_R
set abc_load_ff  3.898

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

set place_vts      {R L SL}
set site           asap7sc7p5t

# Outline of the RTL freeze, in um. The floorplan fails if the starting
# utilization lies more than one point below the freeze's target or above
# utilization_max, which keeps ten points for the tree and repair under
# the placed bound of 70%.
set utilization     0.54
set utilization_max 0.60
set core_width     250.56
set core_height    125.28
set core_margin    2.16
set die_width      254.88
set die_height     129.60
set macro_halo     2.0
set channel_width  20.0
set matrix_channel 20.0
set tap_master     TAPCELL_ASAP7_75t_R
set tap_distance   25
set pin_layer_h    M4
set pin_layer_v    M5
set signal_layers  {M2 M7}
set clock_layers   {M4 M7}

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

set scan_swap   {DFFHQNx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R DFFHQNx2_ASAP7_75t_R SDFHx2_ASAP7_75t_R DFFHQNx3_ASAP7_75t_R SDFHx3_ASAP7_75t_R}
set scan_chains 8

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

set place_density 0.62

# ------------------------------------------------------------------------------
# Clock trees and timing repair
# ------------------------------------------------------------------------------

# BUFx16f gave 374 ps of mean register latency and 208 ps of skew at SS on
# core_clk, against 411 and 213 ps with BUFx12.
set cts_buffer     BUFx16f_ASAP7_75t_R
set cts_wire_layer M5
# Registers at ports are reported beyond port_window of the mean arrival.
set port_window    30
set setup_margin   0
set hold_margin    15

# Skew over launch and capture register pairs of core_clk on the final
# layout, in ps, by corner (specification, clocking).
set skew_budget    {SS 80 FF 45}

# ------------------------------------------------------------------------------
# Global routing
# ------------------------------------------------------------------------------

# Every layer keeps the platform's 0.25. With it the block routed without
# overflow, M2 at 43% and M3 at 37% of their tracks, M5 to M7 below 7%.
set route_adjustment {M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0.25 M7 0.25}

# ------------------------------------------------------------------------------
# ECO on the routed database
# ------------------------------------------------------------------------------

set eco_setup_margin 5
set eco_hold_margin  10

# ------------------------------------------------------------------------------
# Leakage recovery on the signed-off database
# ------------------------------------------------------------------------------

# Port paths read about 5 ps better with both corners in one session than
# at sign-off, one corner at a time, so the swaps keep a wider setup margin
# than the timing ECO. A swapped cell's output slew stays under the limit
# by its margin.
set eco_vt_setup_margin 10
set eco_vt_slew_limit   320
set eco_vt_slew_margin  10

# Product mix of placed cells, in percent
set vt_mix_limits {slvt_max 28 rvt_min 35}
