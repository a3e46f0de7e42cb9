.. ===========================================================================
.. r041_top_tree_spine_tap.rst
.. Eighth tree design of release 1.2: strip tap on the spine
.. ===========================================================================

==============================================================
r041 Eighth tree design: the strip tap on the spine's last net
==============================================================

Commit 76c39ba, with the tile of r040. The design answers the review of
r040 (design review, section 7) and the die area that its full sign-off run
failed.

Design
------

- The strip tap hangs on the spine's last net, 2 um below the cell that
  drives it, instead of the southern leg of the H's centre net. The H's
  nets carry nothing but the H, and the strip's branches start one level
  earlier, so they take delay cells where they took the strip tap net's
  wire. The strip's common delay line now holds two cells.
- Each gate and its leaves are sized against the aim of its gates cell,
  5 ps before the target, as section 11.1.4 states, where r040 sized them
  against the target itself.
- The floorplan takes the nearest whole number of sites for the core
  width. The 45 cells that the gate split added ask for 248.25 um, which
  was rounded up to 248.292 um in r040; the core is now release 1.1's
  248.238 um, at 52.0% flat.
- The ECO puts a buffer beside the driver of each data net that is over its
  slew limit on extracted wires.

Trials
------

Each trial was judged on ``signoff run signoff/ufd_mesh.toml --only
parasitics,slack,clocks,electrical`` and ``make clock-insertion
flat-timing`` on its parasitics and the tile's.

=============================================  ===============================================
trial                                          outcome
=============================================  ===============================================
strip tap on the spine, r040's outline         every clock figure met (balance +5.9 ps, lag
                                               at FF -7.3 ps, lead at FF 17.4 ps, neighbours
                                               1.8 ps), setup +108.3 ps, hold +11.6 ps
same, release 1.1's outline                    clock figures as below; electrical failed, the
                                               slew of one net at 336.8 ps against 320 ps
same, electrical repair of the whole design    3,601 cells added or resized, setup -13.2 ps,
in the ECO                                     a slew of 404.8 ps; dropped
same, a buffer on each slow net in the ECO     every check passed (this record)
=============================================  ===============================================

The slow net is ``u_tile_r2_c0/mem_wdata[48]``, a tile output that drives
40 fF of routed wire to two repeaters of the SRAM pair's write data. The
placement estimate read 229.8 ps on it; routed, it read 336.8 ps. The ECO
buffered it, and no other net was over its limit.

Figures
-------

The layout of the working build was then rebuilt from commit 76c39ba and
gave the same netlist (sha256 d22ba38737ea). The top's whole sign-off run
on it ended ``SIGNOFF OPEN ufd_mesh (not signed off): 28 passed; open:
mutants``, with ``--record``, which wrote the top's figures into
runs/signoff.csv. The tile's own run before it ended ``SIGNOFF PASS
ufd_tile: 28 passed``.

==============================================  ============  ============  ============  ========
figure                                          r032/r033     r040          r041          target
==============================================  ============  ============  ============  ========
top registers' mean less tiles', SS             +86.2 ps      -7.5 ps       +4.0 ps       +-10 ps
latest sink, SS                                 588.5 ps      460.0 ps      457.2 ps      480 ps
skew over the registers of both levels, SS      191.0 ps      55.3 ps       59.0 ps       100 ps
skew over all sinks, SRAMs included, SS         230.6 ps      91.8 ps       92.3 ps
top hold buffers (netlist count)                2,203         875           875           1,139
lag of takers of tile outputs, FF               34.7 ps       8.5 ps        -8.6 ps       10 ps
lead of drivers of tile inputs, FF              44.7 ps       2.9 ps        17.3 ps       32 ps
neighbouring tiles' register means, FF          2.6 ps        5.2 ps        1.7 ps        5 ps
SRAM lead, FF                                   37 to 44      27.3-41.5     25.0-39.8     >= 13
SRAM lead, SS                                   66 to 77      53.3-74.1     50.3-70.8     < 96
sign-off setup / hold (ps)                      +68.5/+14.9   +111.2/+13.6  +82.0/+8.2
sign-off clock slew at TT                       44.9 ps       pass          39.1 ps       60 ps
die area                                        86,124.8      86,143.3      86,124.8      86,125
top drop at peak, worst rail                    0.943%        not run       0.956%        1.92%
==============================================  ============  ============  ============  ========

Arrivals flat at SS: top registers 425.9 to 457.2 ps (mean 440.3), tile
registers 398.2 to 449.9 (mean 436.2), SRAMs 364.9 to 386.6, tile clock
pins 240.3 to 242.5 ps. At FF: top registers 235.8 to 259.8 (mean 246.3),
tile registers 244.4 to 272.7 (mean 263.0), tile clock pins 145.0 to
146.7 ps. The latest taker at SS is ``u_packer.data_q[54]``, 11.5 ps after
the tiles' mean, and the same register is the latest at FF, 8.6 ps before
it. The earliest driver at FF is ``u_sequencer.cmd_op[1]``, 17.3 ps ahead.

The top's registers now come 4.0 ps after the tiles at SS and 16.7 ps
before them at FF: the strip's delay cells shrink more between the corners
than the tiles' trees, as in r034, but with the strip tap on the spine the
strip's part is short enough that both corners stay within their limits.

Flat timing passed: setup at SS +28.6 ps and hold +24.0 ps at SS and
+11.6 ps at FF (all inside a tile), and across a tile's edge hold at FF
+55.0 ps into a tile and +29.7 ps out of one, setup at SS +90.8 and
+96.8 ps. Sign-off's setup fell from +111.2 to +82.0 ps; the worst path was
not traced to a cause.

The mutant draw over all modules changed with the RTL of release 1.2: 23 of
30 caught, against 24 of 30 in release 1.1. The new survivor holds a
syndrome bit of mesh row 7, column 13 at 0 (``u_ingress.g_slice[1]
.g_side[1].half_q[29]``), a column that no accepted distance activates, as
for five of the other six (signoff/pending).

The wire length rose from 390,991 um (r032) to 481,370 um, because every
cell of the top stands in the south strip since r034. Global routing left
364 gcells over their capacity, by one to five tracks, most of them at the
strip's ends beside the flanks and at the flanks' SRAM pins
(``reports/congestion.rpt``), and detailed routing ended with no
violation.

Not run on this build: the simulations of ``make signoff`` outside the
sign-off command (scan shift, four-state, latency check) and the release
rebuild, which r042 runs.
