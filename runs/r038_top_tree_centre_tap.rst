.. ===========================================================================
.. r038_top_tree_centre_tap.rst
.. Fifth tree design of release 1.2: strip tap on the H centre, six cells
.. ===========================================================================

=====================================================================
r038 Fifth tree design: strip tap on the H centre driving six cells
=====================================================================

The fifth design drops r037's strip cell and side cells, which made every
branch later and no closer. The strip tap hangs on the net of the H's
centre node, 2 um below the southern node, and drives six branch cells in
the south strip directly: on each side one for the side's ungated
registers and one for each unit's gates on that side (ingress, packer).
The ungated registers were aimed 10 ps after the tiles' mean arrival.

The run's databases were lost when its machine was replaced, before the
run was committed; the figures below are those read from its reports at
the time (flat at SS with the 5% derates on sign-off's parasitics, and
at FF where named). They cannot be rebuilt from a commit.

==============================================  ============  ============  ========
figure                                          r032/r033     r038          target
==============================================  ============  ============  ========
top registers' mean less tiles', SS             +86.2 ps      +7.5 ps       +-10 ps
latest sink, SS                                 588.5 ps      471.3 ps      480 ps
skew over both levels' registers, SS            191.0 ps      76.3 ps       100 ps
top hold buffers                                2,203         712           1,139
lag of takers of tile outputs, FF               34.7 ps       17.0 ps       10 ps
lead of drivers of tile inputs, FF              44.7 ps       -6.2 ps       32 ps
SRAM lead, FF                                   37 to 44      17.6-33.4     >= 13
SRAM lead, SS                                   66 to 77      41.7-62.0     < 96
flow setup WNS / hold WNS (ps)                  +68.5/+14.9   +113.9/+14.6
sign-off clocks / electrical                    pass/pass     pass/fail
==============================================  ============  ============  ========

Misses: 156 registers that take tile outputs lagged the tiles by up to
17.0 ps at FF, since the ungated registers' aim of +10 ps at SS put them
late at FF too (offsets at FF: ingress gates +13.9 ps, ungated +10 to +12,
packer halves +3). Sign-off's electrical check failed two data pins, the
worst rebuffer12116/A at 383 ps against 320. The next design (r039)
aims the ungated registers at the target and the gated ones 5 ps ahead.

