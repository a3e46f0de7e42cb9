# =============================================================================
# ufd_tile.toml
# Sign-off configuration of the decoder tile
# =============================================================================

# The feed points of the tile's drop stand in a file of their own, which
# flow/tile/feed_points.tcl writes from the top's grid.
include = ["signoff/ufd_tile.limits.toml", "signoff/ufd_tile.power.toml"]
design  = "designs/ufd_tile.json"

[vars]
synth  = "build/synth/ufd_tile"
layout = "build/ufd_tile"

[files]
synth = "$synth/synth.v"
def   = "$layout/final.def"
gds   = "$layout/final.gds"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/ufd_tile_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ufd_tile_shift.sdc"]

# -----------------------------------------------------------------------------
# Port budgets
# -----------------------------------------------------------------------------

# A link word is valid 250 ps after the clock and reaches the neighbor
# 250 ps after it, which leaves 1.0 ns for the root compare.
[[timing.port]]
name      = ["north_out*", "south_out*", "inner_out*"]
modes     = ["func", "shift"]
output_ns = [0.0, 1.0]
load_ff   = 5.0

[[timing.port]]
name     = ["north_in*", "south_in*", "inner_in*", "corner_north_in*", "corner_south_in*"]
modes    = ["func", "shift"]
input_ns = [0.0, 0.25]
driver   = "BUFx4_ASAP7_75t_R"

# Commands, syndromes and configuration come from registers of the top.
# The top's register and the wire take 500 ps, and the tile's buffer tree
# and register the other 750 ps.
[[timing.port]]
name     = ["rst_n", "cfg_distance*", "cmd_op*", "cmd_layer*", "syn_valid", "syn_bits*"]
modes    = ["func", "shift"]
input_ns = [0.0, 0.5]
driver   = "BUFx4_ASAP7_75t_R"

# Straps
[[timing.port]]
name     = ["tile_col", "tile_row*"]
modes    = ["func", "shift"]
input_ns = [0.0, 0.05]
driver   = "BUFx4_ASAP7_75t_R"

# Corrections and status leave tile registers, which take 500 ps with
# their pin buffers, and the wire and the top's register take 750 ps.
[[timing.port]]
name      = ["cor_valid", "cor_data*", "sts_change"]
modes     = ["func", "shift"]
output_ns = [0.0, 0.75]
load_ff   = 5.0

# SRAM read data
[[timing.port]]
name     = ["mem_rdata_even*", "mem_rdata_odd*"]
modes    = ["func", "shift"]
input_ns = [0.0, 0.5]
driver   = "BUFx4_ASAP7_75t_R"

# SRAM requests
[[timing.port]]
name      = ["mem_addr*", "mem_ce_even", "mem_ce_odd", "mem_we", "mem_wdata*"]
modes     = ["func", "shift"]
output_ns = [0.0, 0.75]
load_ff   = 5.0

# Scan
[[timing.port]]
name       = ["scan_*"]
modes      = ["func", "shift"]
input_pct  = [0, 40]
output_pct = [0, 40]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 5.0

# Clock
[[timing.port]]
name   = ["clk"]
modes  = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_R"

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

# The bench that tests the tile holds the whole mesh and its SRAMs.
[[macro]]
name  = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the flops are swapped for scan flops after the floorplan and stitched after global placement"

# The scan chains hold a bit for half a cycle in a negative-level lockup
# latch where a chain ends or enters a tile.
[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "negative-level lockup latches of the scan chains"

# -----------------------------------------------------------------------------
# Power
# -----------------------------------------------------------------------------

# The decode of a window with a detection event at every active vertex,
# in which every active element grows in every layer.
[power]
workload = "test=workload"
from_ns  = "power_start_ns"
to_ns    = "power_end_ns"
