.. ===========================================================================
.. r024_layouts_rows6.rst
.. Tile and top layouts at six rows
.. ===========================================================================

=======================================
r024 Tile and top layouts at six rows
=======================================

After ``ROWS`` went from 5 to 6 (commit 2729480), the tile and the top were
rebuilt from synthesis to GDS and views in the working build, one trial at
a time. Each trial below names what changed, what the router or the timer
reported, and what followed. Timing is the flow's own, on extracted wires
at SS (setup) and FF (hold).

Tile
----

The tile synthesized to 29,061 cells (3,782.8 um2), as in r001, and its
floorplan came to 95.796 x 71.820 um at 58.0%. With the five-row target
density of 0.68, global routing left one M4 edge over the north element
row one track short (capacity 18, usage 19, at (38.8, 61.6) um; 97% of the
routable capacity in the tightest area), and the stage's gate refused
detailed routing. The tile holds 20% more cells than at five rows on the
same 288 north and south link pins, so the target density of global
placement went to 0.65. The tile then routed with no overflow (tightest
area 93%) and no router marker. The whole flow from synthesis to views
takes 1.5 minutes on eight threads.

==================================  ==============
figure of the routed tile           value
==================================  ==============
setup WNS at SS, flow               +2.2 ps
hold at FF, flow                    +6.1 ps
cells without taps or fill          33,450
scan flops                          4,408
clock tree cells                    516
cell area                           4,536.7 um2
utilization, cells and taps         70.0%
SLVT share                          8.7%
clock insertion at SS, latest       226.1 ps
router markers                      0
==================================  ==============

Top
---

The top's core height is set by the flank of eight SRAMs and its width by
the larger of the 52% rule and the flanks and array side by side. The
trials are listed below.

===  ==========================================  ===========================================  ==================================
no.  change                                      result                                       cause and next step
===  ==========================================  ===========================================  ==================================
1    six-row tile, SRAMs abutted, channels as    core 245.05 x 336.15 um, 51.4% (width set    south strip only 16.7 um tall;
     at five rows (rows 10 um, column 12 um)     by flanks and array); setup -54.2 ps after   input budget leaves 560 ps to
                                                 the clock tree, port to ingress slices and   slices beside their tile rows;
                                                 ``tvalid`` to the slices' gates; detailed    stopped
                                                 routing stuck at 14 M4 markers
2    row channels 5 um, column channel 9 um      52.0%; setup -8.1 ps after the tree;         row channels too narrow for the
                                                 global route overflowed, 1,060 horizontal    wires to the outer edges; row
                                                 edges in the row channels at x 200 to        channels back to 10 um
                                                 240 um and in the north strip
3    row channels 10 um, ingress input stage     52.0%; setup +48.9 ps, hold +14.1 ps on      abutted SRAMs put a VDD pin
     (commit 21497f3)                            extracted wires; 40 router markers, M4       48 nm from the next one's VSS
                                                 spacing at every SRAM abutment               pin
4    SRAMs one M4 pitch (48 nm) apart, column    setup +47.0 ps, hold +13.9 ps; 28 markers    each SRAM blocks M4 over its
     channel 8.8 um                              between the SRAMs' M4 blockages              outline; wide M4 needs 72 nm
5    SRAMs 96 nm apart, column channel 8.6 um    global route overflowed at the four          the top's units were placed in
                                                 corners of the array (1,220 edges)           the north strip beside the north
                                                                                              tiles' outer edges
6    soft blockage of global placement also      setup +49.9 ps, hold +14.5 ps, no overflow,  accepted (commit 0667aa0)
     over the north strip, ties after global     no router marker
     placement
===  ==========================================  ===========================================  ==================================

In trial 5 the nets crossing the crowded corners were, for example, the
``syn_bits`` drivers of ``u_tile_r0_c0`` and the buffers of its SRAM
requests, placed in the 2.16 um strip north of the array at y = 338 um. The
soft blockage over the array did not reach that strip. Over a tile only M7
runs across it, so every wire from the strip to a tile's outer edge turned
the corner of the array in the strip or in a row channel.

The gaps that stand are these:

- SRAM to SRAM, 0.096 um: the least that keeps the 72 nm between the
  SRAMs' M4 blockages on the M4 track pitch (trials 3 and 4).
- Flank to array, 4.0 um: not narrowed. The flank gaps carry the SRAM
  hold buffers and the control wires of the upper tiles, and the width of
  the core is set by the 52% rule, not by the flanks and array.
- Row channels, 10 um: 5 um overflowed (trial 2).
- Column channel, 8.6 um (8.59 after snapping to tracks): narrowed from 12
  um so that the flanks and array fit inside the 52% width. It routed with
  no overflow and no marker; no narrower width was tried.

The accepted top is listed below.

==================================  ==========================
figure                              value
==================================  ==========================
die                                 246.29 x 341.01 um
core                                241.97 x 336.69 um
flat area (top, tiles, SRAMs)       42,363.0 um2
flat utilization at the floorplan   52.0%
setup WNS at SS, flow               +49.9 ps
hold at FF, flow                    +14.5 ps
top standard cells                  15,428 (2,156.8 um2)
wire length                         421,293 um
router markers                      0
==================================  ==========================

The top's own logic synthesized to 5,051 cells (865.1 um2). The routed
count includes the clock tree, the port buffers and the repair and hold
buffers.

Not run here
------------

The sign-off command and the project's own checks ran on these layouts in
the next run (r025). The congestion maps were read as the router's
congestion reports and the placement picture of trial 1, not as pictures
of every trial.
