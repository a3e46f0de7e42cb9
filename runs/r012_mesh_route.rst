.. ===========================================================================
.. r012_mesh_route.rst
.. Scan, clock spine, routing and views of the top
.. ===========================================================================

=====================================================
r012 Scan, clock spine, routing and views of the top
=====================================================

The placed top of r006 was given scan, its clock tree, routing, one ECO
round, GDS and views at commit 7a962e2, timed against the routed tile's
views of r011. The whole flow from floorplan to views takes about two
minutes on four threads.

Scan
----

1,749 flops of the top were swapped for scan flops. The reset
synchronizers, the four handshake synchronizers and the two held requests
stay plain. The stitch after global placement gave 16 core chains of
1,964 to 1,973 stages (100 or 101 top flops, a lockup latch, the eight
tiles from r3_c0 down the west column and up the east column, one top
flop) and a ring chain of 145 flops. ``scan_en`` got a tree of 234 buffers
with a fan-out of 19 at most. A trace of the final database found all 17
chains complete.

A tile's chain ends on its negative-level lockup latch. That half-cycle
path could not meet the 40% output budget of ``scan_out``, which the limits
apply in the functional mode too, so each core chain ends on one more top
flop.

Clock tree and timing
---------------------

The tree is a spine in the central channel with taps at the tile rows. The
SRAM clock pins are taken off before the tree and hung on the register tree
after it, balanced against the tile registers' arrival. The stage figures
on extracted wires are below.

========================  ==========  ==========  ==========
figure                    after tree  route, ECO  final
========================  ==========  ==========  ==========
func setup WNS at SS      +28.8 ps    +48.5 ps    +72.6 ps
hold at SS                +27.3 ps                +37.8 ps
hold at FF                +15.1 ps    +14.3 ps    +14.4 ps
overflow                              0
router violations                     0           0
top cells, no taps                                13,014
========================  ==========  ==========  ==========

The ECO round added 129 cells for fast-corner hold. Repair of slew at global
route ran away (50,517 buffers) and is not done there; only timing is
repaired at that stage. About 2,250 hold buffers stand on paths into the
SRAMs and on shift paths.

Flat timing and insertion
-------------------------

A first run of the flat checks on the top straight after its tree, with
placement estimates for the wires, failed: setup -104.1 ps, hold -52.4 ps
at SS and -44.7 ps at FF, and 716 ps of insertion. The gated branch of
syndrome slice 0 had six levels under its clock gate there, and its late
clock caused the other misses too. On the routed top the same checks
passed. The tree's balance target then read the tile's internal clock delay
at zero input slew (184.4 ps); it now reads it at the slew measured at the
tile clock pins (192.2 ps). The figures before and after that change are
below.

=======================================  ================  ================
figure                                   routed, before    routed, after
=======================================  ================  ================
func setup at SS                         +21.0 ps          +21.0 ps
hold at SS, both modes                   +22.6 ps          +22.6 ps
hold at FF, both modes                   +11.9 ps          +11.9 ps
shift setup at SS                        +621.4 ps         +644.0 ps
flat insertion at SS, derated            482.1 ps          483.2 ps
skew over all sinks                      100.7 ps          86.7 ps
SRAMs ahead of the tile registers        18.9 ps           8.6 ps
root hop across the channel, setup/hold  +87.1 / +115.3    +87.1 / +115.2
=======================================  ================  ================

The worst flat paths lie inside the tiles. A second change, which fed the
top's registers from the trunk's root to bring them onto the tile
registers, cut skew to 53.9 ps at SS but made the top's buffer tree run
34 ps early at FF, and flat hold at ``scan_out[0]`` failed by 2.8 ps. It
was taken back.

The top's own timing and the flat timing disagree by 20 to 25 ps on port
paths, because the port budgets count from the mean arrival of the
registers in view. The top alone averages its 1,627 registers, the flat
run all 31,643. The tile's Liberty view is up to 64 ps pessimistic at its
inputs against flat timing.

Open
----

Paths that touch the SRAMs rest on its typical view with a derate and are
estimates. The tree is balanced on estimated wires, so the SRAMs land
about 9 ps early at SS. The SRAM's layout is an empty cell, since the kit
has none.
