# ==============================================================================
# lamballe_dme_vt.toml -- sign-off of the leakage ECO on the final block
# ==============================================================================

include = "signoff/lamballe_dme.limits.toml"
design  = "design.json"

[files]
synth = "build/lamballe_dme/1_synth.v"
odb   = "build/lamballe_dme/10_vt.odb"
gds   = "build/lamballe_dme/10_vt.gds"

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# capture banks
[[macro]]
name = "fakeram_256x128"

# matrix banks; the kit's model has other ports than the LEF
[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["flow/constraints/lamballe_dme.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/constraints/lamballe_dme.sdc", "flow/constraints/lamballe_dme_shift.sdc"]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped after the floorplan and stitched after global placement"

# In func the chains are idle but still timed, at the budget of the other
# core_clk ports.
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[allow]]
what   = "latch"
names  = ["scan_lockup_7"]
reason = "lockup latch of chain 7 between its ring_clk and core_clk flops"

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "ring_rst_n"]
modes  = ["func"]
reason = "asynchronous reset pins, each into the reset synchronizer of its domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_node.reg_req", "u_regs.reg_ack", "u_core_rst_sync.stage4"]
reason = "four-phase request and acknowledge of the register handshake, and the core-ready level, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.reg_we", "u_ring_node.reg_addr", "u_ring_node.reg_wdata", "u_regs.reg_rdata"]
reason = "held stable from before the request until the acknowledge falls, and taken only after the synchronized request or acknowledge"

# ------------------------------------------------------------------------------
# Frozen design
# ------------------------------------------------------------------------------

# The ECO swaps the threshold flavour of cells and of the fill beside them in
# place, so no wire, via, pin or clock cell may differ from the signed-off
# database.
[frozen]
start  = "build/lamballe_dme/9_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "logic"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "V1", "V2", "V3", "V4", "V5", "V6", "V7", "V8"]
reason = "leakage recovery by threshold swaps on the routed block"

# ------------------------------------------------------------------------------
# Goals
# ------------------------------------------------------------------------------

# below the 0.6787 mW of the closed database on the same workload (run signoff-3)
[[goal]]
figure = "leakage_power_mw"
max    = 0.6786

[[goal]]
figure = "leakage_saved_mw"
value  = "0.678673 - leakage_power_mw"

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

[[rebuilt]]
committed = "views/lamballe_dme.lef"
built     = "build/views/lamballe_dme.lef"

# Late and early timing models of each corner, read with read_liberty -max
# and -min.
[[rebuilt]]
committed = "views/lamballe_dme_ss.lib"
built     = "build/views/lamballe_dme_ss.lib"

[[rebuilt]]
committed = "views/lamballe_dme_ss_early.lib"
built     = "build/views/lamballe_dme_ss_early.lib"

[[rebuilt]]
committed = "views/lamballe_dme_ff.lib"
built     = "build/views/lamballe_dme_ff.lib"

[[rebuilt]]
committed = "views/lamballe_dme_ff_early.lib"
built     = "build/views/lamballe_dme_ff_early.lib"
