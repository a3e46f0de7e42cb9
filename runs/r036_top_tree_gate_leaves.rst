.. ===========================================================================
.. r036_top_tree_gate_leaves.rst
.. Third tree design of release 1.2: strip tap, a leaf behind each gate
.. ===========================================================================

==========================================================
r036 Third tree design: strip tap, a leaf behind each gate
==========================================================

The third design keeps the strip tap of r035 beside the southern row's tap
and puts a leaf buffer back behind each clock gate, since a gate's own
output missed the clock slew limit at TT on 32 or 64 registers (r035). Each
gate (ICGx1 to ICGx3) and then its leaf (BUFx8, BUFx12f or BUFx16f) took
the size that brought its registers closest to the target, and the
branches aimed 8.7 ps after the tiles' mean on the estimate, the
difference between the estimate and flat timing in r035.

First routing
-------------

With every branch aimed at the same target, the gated halves came out 7 to
12 ps after the ungated registers that feed them (the ingress's input stage
and the packer's capture registers), and hold repair at global route
inserted 1,165 buffers on those short paths, 1,653 hold buffers in all.
An ECO that repaired slew and load before timing resized or added 1,231
cells and left setup at -14.6 ps on extracted wires, so it was dropped
again. The ungated branches now aim 10 ps after the gated ones.

Second routing
--------------

The layout routed with no router violation and 904 hold buffers. The
sign-off command's ``clocks`` check passed (the gate leaves hold the slew
at TT under 60 ps), and ``slack`` passed with +111.0 ps of setup and
+8.7 ps of hold, but ``electrical`` failed on four data pins:

::

  FAIL  electrical   11 of 13 items passed
          fail slew/func/SS: 4 pins over; worst rebuffer17420/A 0.3769 ns (at most 0.32),
          u_tile_r3_c0/mem_wdata[62] 0.3353 ns (at most 0.32)

The flat clock figures are listed below.

=============================================  ==================  ==================  ==================
figure                                         r032 and r033       r035                r036
=============================================  ==================  ==================  ==================
top registers less tiles' registers, SS mean   +86.2 ps            -1.1 ps             +9.9 ps
latest sink, SS                                588.5 ps            448.9 ps            488.5 ps
skew over the registers of both levels, SS     191.0 ps            54.4 ps             77.8 ps
lead of tile-input drivers, FF                 44.7 ps             4.4 ps              -2.2 ps
lag of tile-output takers, FF                  34.7 ps             7.9 ps              10.7 ps
SRAM lead, FF                                  37 to 44 ps         23.3 to 42.5 ps     25.0 to 38.7 ps
tile clock pins, SS                            239.6 to 243.1 ps   236.7 to 241.4 ps   252.8 to 261.5 ps
hold buffers of the top                        2,203               883                 904
=============================================  ==================  ==================  ==================

The latest sink, 488.5 ps, is a register of the west half of ingress
slice 0, and the top's registers spread from 440.7 to 488.5 ps. The
ingress's gates cells stand at the ends of the strip, up to 136 um of
wire from the strip tap, the farthest loads of its net, and came out
23 ps late already on the estimate, whatever the sizes of their gates and
leaves. The lag of the packer's capture registers at FF was 10.7 ps, over
the 10 ps that the tile's output budget assumes, on 42 registers. The
strip tap also loads the net of the H's southern node alone, and the
southern tile rows' clock pins arrived 6 to 8 ps after the northern
ones at SS.

The next design (r037) hangs the strip tap on the H's centre node, whose
net feeds both halves, and distributes the strip's clock through a strip
cell and a side cell on each side, so that no branch cell is far from its
driver. Electrical repair after the tree keeps 20% of each slew limit in
hand for the detours of routing.
