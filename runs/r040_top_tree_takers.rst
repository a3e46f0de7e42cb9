.. ===========================================================================
.. r040_top_tree_takers.rst
.. Seventh tree design of release 1.2: a branch for the takers of tile outputs
.. ===========================================================================

=====================================================================
r040 Seventh tree design: the takers of tile outputs on own branches
=====================================================================

Commit 27b8dad, on a tile rebuilt from the release 1.1 sources on a new
machine. The design of r039, with the top's ungated registers that take
tile outputs moved from the side cells to a takers cell of their own on
each side, which aims 8 ps before the tiles' mean where the side cells aim
at it. The tree stage finds the takers as the fanout of the tiles' output
pins through combinational cells, the scan outputs left out: 100 on the
west side and 101 on the east, the same 201 registers that the flat clock
check counts. The sign-off figures are from ``signoff run
signoff/ufd_mesh.toml --only parasitics,slack,clocks,electrical`` (all four
passed), the flat figures from ``make clock-insertion`` on that run's
parasitics and a tile run's (``--only parasitics``).

Before the change, the build of ed518b5 on this machine gave r039's
figures again: sign-off setup +108.4 ps and hold +10.5 ps, 786 hold
buffers, and the same flat arrivals to the tenth of a picosecond.

==============================================  ============  ============  ============  ========
figure                                          r032/r033     r039          r040          target
==============================================  ============  ============  ============  ========
top registers' mean less tiles', SS             +86.2 ps      +0.8 ps       -7.5 ps       +-10 ps
latest sink, SS                                 588.5 ps      450.7 ps      460.0 ps      480 ps
skew over the registers of both levels, SS      191.0 ps      55.3 ps       55.3 ps       100 ps
skew over all sinks, SRAMs included, SS         230.6 ps      81.7 ps       91.8 ps
top hold buffers (netlist count)                2,203         786           875           1,139
lag of takers of tile outputs, FF               34.7 ps       12.5 ps       8.5 ps        10 ps
lead of drivers of tile inputs, FF              44.7 ps       -2.9 ps       2.9 ps        32 ps
SRAM lead, FF                                   37 to 44      28.6-35.1     27.3-41.5     >= 13
SRAM lead, SS (mean)                            66 to 77      59.8          60.7          < 96
sign-off setup / hold (ps)                      +68.5/+14.9   +108.4/+10.5  +111.2/+13.6
sign-off clocks (slew at TT) / electrical       pass/pass     pass/pass     pass/pass
==============================================  ============  ============  ============  ========

Arrivals at SS: top registers 423.2 to 457.5 ps (mean 437.1), tile
registers 404.7 to 460.0 (mean 444.6), SRAMs 368.2 to 393.6, tile clock
pins 246.8 to 252.6 ps. At FF: top registers 261.9 to 283.6 (mean 272.1),
tile registers 248.8 to 280.8 (mean 269.3).

The takers' mean moved from 1.2 ps after the tiles' mean to 13.1 ps before
it at SS, and from 9.8 to 2.3 ps after it at FF. The latest taker at FF is
the sequencer's quiet flag ``u_sequencer.change_q`` (8.5 ps), then the
packer's ``valid_q`` bits (8.3 to 8.4 ps). The drivers of tile inputs now
lead by 2.9 ps at FF, the sequencer's ``cmd_layer[0]`` first.

The tree estimate at the tree stage put the tile clock pins at 263.1 ps in
both builds, and global routing put them within 1.3 ps of r039's. On
extracted wires they came 3.5 ps later than in r039 in the flow's final
report and 9.5 ps later flat, while the top's registers came 1.2 ps later.
The routed trunk differs: the sign-off extraction gives the spine's net
19% and the H's centre net 11% more capacitance than in r039. That moved
the balance to -7.5 ps, within its 10 ps, and the latest sink, now a tile
register, to 460.0 ps. The tree stage balances on placement estimates and
cannot see this spread of the routed trunk; it is listed among the known
weaknesses.

The takers' branches ended 3.0 ps (west) and 5.8 ps (east) after their aim
on the estimate, with BUFx6f, the fastest trim cell, as their last delay
cell; the east side cell ended 7.3 ps after its aim the same way. The
hold buffers rose from 786 to 875, within the 1,139 of release 1.0.

Every clock target of release 1.2 is met on this layout, but not by the
takers' branches. The review of the change (design review, section 7)
timed the takers at FF: their mean moved from 272.2 to 271.6 ps and the
latest from 274.8 to 277.8 ps, while the tiles' registers came 7.0 ps
later, so the lag passed on the routing of the trunk alone. The strip
tap's net takes 56.9 ps at SS and 55.2 ps at FF to the takers' cells at the
ends of the strip, at about 200 ps of slew, and that wire does not shrink
at FF. The same review found the register means of ``u_tile_r1_c1`` and
``u_tile_r2_c0`` 5.18 ps apart at FF, over the 5 ps that the integration
notes assume, because the strip tap loads the southern leg of the H's
centre net.

The whole sign-off run of the top on this layout passed 26 checks and
left the mutant draw open. It failed the die area goal (86,143 um2 against
86,125 um2): the top's 45 new cells of the gate split asked for 248.25 um
of core width, which the floorplan rounded up by one site. The run also
failed ``levels`` and read 50.5 mW of power, because the tile's own run
was started beside it and its folder was being rewritten, so the top
counted no tile power; that run's figures were not recorded. The eighth
design (r041) answers all three.
