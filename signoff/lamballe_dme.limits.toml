# ==============================================================================
# lamballe_dme.limits.toml -- LAMBALLE-DME specification limits
# ==============================================================================

kind   = "block"
kit    = "asap7"
cells  = 48000                      # requirement: about 48,000 cells; synthesis bar at 1.5 times: 72,000

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

[timing]
max_delay_ns = 1.0                  # crossings and asynchronous inputs

[[timing.clock]]
name           = ["core_clk"]
modes          = ["func"]
period_ns      = 1.0
uncertainty_ns = [0.008, 0.030]     # hold, setup

[[timing.clock]]
name           = ["ring_clk"]
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

# scan shift, both clock pins
[[timing.clock]]
name           = ["*"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

# capture streams and DFE outputs
[[timing.port]]
name      = ["s_*", "m_*"]
modes     = ["func"]
input_ns  = [0.0, 0.4]
output_ns = [0.0, 0.4]

# configuration ring
[[timing.port]]
name      = ["ring_*"]
modes     = ["func", "shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

# scan ports and all others in shift
[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

# drive and load at every port
[[timing.port]]
name      = ["*"]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

# ------------------------------------------------------------------------------
# Layout and power
# ------------------------------------------------------------------------------

[limits]
ir_drop_pct = 3                     # static, per rail

[routing]
top_layer        = "M7"             # M8 and M9 carry the top's power
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128    = 2.0   # each capture bank
macro_mw.fakeregfile_128x64 = 1.5   # each matrix bank

# ------------------------------------------------------------------------------
# Goals
# ------------------------------------------------------------------------------

# update latency at two lanes
[[goal]]
figure = "bench_update_cycles"
max    = 200

# three capture banks and two matrix banks
[[goal]]
figure = "macro_area_um2"
min    = 4775

# outline fixed at the RTL freeze: 54% starting utilization at about 2:1
[[goal]]
figure = "die_area_um2"
min    = 33032.0
max    = 33033.0

[[goal]]
figure = "die_width_um"
min    = 254.87
max    = 254.89

[[goal]]
figure = "die_height_um"
min    = 129.59
max    = 129.61
