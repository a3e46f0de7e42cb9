# =============================================================================
# ufd_mesh.toml
# Sign-off configuration of the decoder mesh top level
# =============================================================================

include = ["signoff/ufd_mesh.limits.toml", "signoff/ufd_mesh.power.toml"]
design  = "design.json"

[vars]
synth  = "build/synth/ufd_mesh"
layout = "build/ufd_mesh"
tile   = "build/ufd_tile"

[files]
synth = "$synth/synth.v"
def   = "$layout/final.def"
gds   = "$layout/final.gds"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/ufd_mesh_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ufd_mesh_shift.sdc"]

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name = "ufd_tile"
lef  = "$tile/ufd_tile.lef"
gds  = "$tile/final.gds"
lib  = { slow = "$tile/ufd_tile_slow.lib", typical = "$tile/ufd_tile_typical.lib", fast = "$tile/ufd_tile_fast.lib" }

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, "u_tile_*/scan_in*" = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the flops are swapped for scan flops after the floorplan and stitched after global placement, through the scan inputs of the tiles"

# The scan chains hold a bit for half a cycle in a negative-level lockup
# latch where a chain ends or enters a tile.
[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "negative-level lockup latches of the scan chains"

# -----------------------------------------------------------------------------
# Crossings
# -----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "ring_rst_n"]
modes  = ["func"]
reason = "each reset is asynchronous to both clocks and reaches only its two-flop synchronizer"

[[crossing]]
scheme = "other"
from   = ["rst_n", "ring_rst_n"]
modes  = ["shift"]
reason = "scan_mode passes each reset around its synchronizer, and the tester holds both resets still while it shifts"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_node.cfg_req_q", "u_ring_node.cfg_ack_q", "u_ring_node.status_req_q", "u_ring_node.status_ack_q"]
reason = "request and acknowledge of the configuration and status handshakes, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.cfg_hold_q", "u_ring_node.status_hold_q"]
reason = "the configuration and status words hold while their request is up, a core reset neither clearing nor loading the status word, and are taken on the synchronized request"

# -----------------------------------------------------------------------------
# Power
# -----------------------------------------------------------------------------

# The decode of a window with a detection event at every active vertex,
# in which every active element grows in every layer.
#
# Each SRAM counts at 3 mW, as the specification states for the drop. Its
# Liberty gives 2.29 mW in this window (2.15 internal, 0.13 leakage, the
# rest switching), so 0.71 mW is added to each.
[power]
workload = "test=workload"
from_ns  = "power_start_ns"
to_ns    = "power_end_ns"
macro_mw.fakeram_256x64 = 0.71

# -----------------------------------------------------------------------------
# Coverage
# -----------------------------------------------------------------------------

[[coverage.exclude]]
module = "ufd_window_sequencer"
text   = ["default: ;"]
reason = "state_q resets to ST_IDLE and every assignment of state_d names one of the fourteen states, so the codes 14 and 15 of its four bits never occur"
