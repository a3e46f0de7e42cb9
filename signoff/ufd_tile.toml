# =============================================================================
# ufd_tile.toml
# Sign-off configuration of the decoder tile
# =============================================================================

# The feed points of the tile's drop stand in a file of their own, which
# flow/tile/feed_points.tcl writes from the top's grid. The west tiles'
# points are the default, and the mirrored east tiles' points are judged in
# a second run with -D feed=signoff/ufd_tile_east.power.toml.
include = ["signoff/ufd_tile.limits.toml", "$feed"]
design  = "designs/ufd_tile.json"

[vars]
feed   = "signoff/ufd_tile.power.toml"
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
# 250 ps after it, which leaves 1.0 ns for the root compare. For hold, a
# root register's clock-to-output is at least 22 ps at FF, and each link
# output is held to change no earlier than 15 ps after the mean clock
# (-5 ps with the 10 ps uncertainty). The channel wire is not counted and
# the top's tree holds neighboring tiles within 5 ps at FF, so a word
# arrives no earlier than 10 ps after the receiver's mean clock.
[[timing.port]]
name      = ["north_out*", "south_out*", "inner_out*"]
modes     = ["func", "shift"]
output_ns = [-0.005, 1.0]
load_ff   = 5.0

[[timing.port]]
name     = ["north_in*", "south_in*", "inner_in*", "corner_north_in*", "corner_south_in*"]
modes    = ["func", "shift"]
input_ns = [0.010, 0.25]
driver   = "BUFx4_ASAP7_75t_R"

# Commands, syndromes and configuration come from registers of the top.
# The top's register and the wire take 500 ps, and the tile's buffer tree
# and register the other 750 ps. For hold, the top's register gives at
# least 22 ps and the route from the south strip at least 30 ps at FF,
# less the lead of the top's earliest registers on the tile's, 32 ps at
# FF in r020.
[[timing.port]]
name     = ["rst_n", "cfg_distance*", "cmd_op*", "cmd_layer*", "syn_valid", "syn_bits*"]
modes    = ["func", "shift"]
input_ns = [0.020, 0.5]
driver   = "BUFx4_ASAP7_75t_R"

# Straps are tied at the top and never change.
[[timing.port]]
name     = ["tile_col", "tile_row*"]
modes    = ["func", "shift"]
input_ns = [0.0, 0.05]
driver   = "BUFx4_ASAP7_75t_R"

# Corrections and status leave tile registers, which take 500 ps with
# their pin buffers, and the wire and the top's register take 750 ps. The
# top's registers that take them lagged the tile's by at most 10 ps at FF
# in r020, which the 30 ps route covers, so the outputs keep a min of 0.
[[timing.port]]
name      = ["cor_valid", "cor_data*", "sts_change"]
modes     = ["func", "shift"]
output_ns = [0.0, 0.75]
load_ff   = 5.0

# SRAM read data. The top clocks the SRAMs less than 96 ps ahead of the
# tile's registers on routed wires, and the SRAM's earliest read is 196 ps
# after its clock at every corner, so the data changes no earlier than
# 90 ps after the mean, with 10 ps left for variation.
[[timing.port]]
name     = ["mem_rdata_even*", "mem_rdata_odd*"]
modes    = ["func", "shift"]
input_ns = [0.090, 0.5]
driver   = "BUFx4_ASAP7_75t_R"

# SRAM requests. The SRAM needs 50 ps of hold and 10 ps of uncertainty
# against a clock at least 13 ps ahead of the tile's registers at FF
# (r023), with 15 ps of the trunk shared, so a request changes no earlier
# than 32 ps after the mean (-22 ps with the uncertainty).
[[timing.port]]
name      = ["mem_addr_*", "mem_ce_*", "mem_we_*", "mem_wdata*"]
modes     = ["func", "shift"]
output_ns = [-0.022, 0.75]
load_ff   = 5.0

# Scan. Each chain enters and leaves through a negative-level lockup
# latch, which passes its bit half a period after the clock, of which 40%
# is counted at the inputs and held at the outputs. The enable comes from
# the top's port and keeps a min of 0.
[[timing.port]]
name      = ["scan_in*"]
modes     = ["func", "shift"]
input_pct = [40, 40]
driver    = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name      = ["scan_en"]
modes     = ["func", "shift"]
input_pct = [0, 40]
driver    = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name       = ["scan_out*"]
modes      = ["func", "shift"]
output_pct = [-40, 40]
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
