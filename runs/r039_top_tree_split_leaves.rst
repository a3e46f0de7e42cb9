.. ===========================================================================
.. r039_top_tree_split_leaves.rst
.. Sixth tree design of release 1.2: gated lead, split gate leaves
.. ===========================================================================

=======================================================================
r039 Sixth tree design: gated branches 5 ps ahead, leaves of 32 sinks
=======================================================================

Commit ed518b5, on a rebuilt tile of release 1.1 (flow final hold +12.0 ps).
The design of r038, with the ungated registers aimed at the tiles' mean
arrival and the gated branches 5 ps ahead of it, a branch's last delay cell
removed where the branch was closer without it, a leaf for at most 32 of a
gate's registers, the ECO reduced to setup and hold repair of data paths,
and the router's layer adjustment at 0.15 (at 0.25 global routing
overflowed at the west flank, GRT-0116). The sign-off figures are from
``signoff run signoff/ufd_mesh.toml --only parasitics,slack,clocks,electrical``
(all four passed), the flat figures from ``make clock-insertion`` on that
run's parasitics and a tile run's.

==============================================  ============  ============  ========
figure                                          r032/r033     r039          target
==============================================  ============  ============  ========
top registers' mean less tiles', SS             +86.2 ps      +0.7 ps       +-10 ps
latest sink, SS                                 588.5 ps      450.7 ps      480 ps
skew over all sinks, SS                         230.6 ps      81.7 ps       100 ps
top hold buffers (netlist count)                2,203         786           1,139
lag of takers of tile outputs, FF               34.7 ps       12.5 ps       10 ps
lead of drivers of tile inputs, FF              44.7 ps       -2.9 ps       32 ps
SRAM lead, FF                                   37 to 44      28.6-35.1     >= 13
SRAM lead, SS (mean)                            66 to 77      59.8          < 96
sign-off setup / hold (ps)                      +68.5/+14.9   +108.4/+10.5
sign-off clocks (slew at TT) / electrical       pass/pass     pass/pass
==============================================  ============  ============  ========

Arrivals at SS: top registers 425.3 to 450.7 ps (mean 435.9), tile
registers 395.5 to 450.4 (mean 435.2), SRAMs 369.0 to 382.1, tile clock
pins 237.6 to 242.9 ps.

Miss: 94 of the 201 registers that take tile outputs lag the tiles'
registers by more than 10 ps at FF, the worst u_packer.data_q[23] by
12.5 ps, against the integration notes' assumption (section 4.1). The
packer's capture registers are ungated and balanced at SS, where the top's
tree of BUF cells and the tile's tree scale differently to FF. Not run on
this layout: the full sign-off, DRC, LVS, the drop, the simulations and
the release rebuild.

