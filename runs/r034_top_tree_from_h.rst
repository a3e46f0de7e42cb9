.. ===========================================================================
.. r034_top_tree_from_h.rst
.. First tree design of release 1.2: strip branch from the H input
.. ===========================================================================

====================================================================
r034 First tree design of release 1.2: strip branch from the H input
====================================================================

The top's tree of release 1.1 (r032, r033) left the top's registers 86.2 ps
after the tiles' registers, flat at SS, because the tree builder put the
branch buffers of the ingress slices' gated clocks near the die's centre
and the ECO then patched the tree. This run is the first of the designed
trees of release 1.2 (specification, section 11.1). It was built from the
RTL of commit 5dcd902, in which each ingress slice and packer group is
split into a west and an east half with a gate of its own, and the tile of
release 1.1 (r032), unchanged.

Design
------

Every standard cell of the top was held in the south strip during global
placement by a region, and a register that strayed more than 30 um from
the median of its gate's registers was moved to it (39 registers of the
east ingress halves had been placed at the west end). The strip's branch
left the spine at the H input, dropped to a strip cell under the clock
pin, and split into a west and an east side cell, each driving a cell for
the side's ungated registers (leaves by the tree builder) and a cell for
the side's gates (each gate with one leaf buffer). Delay cells went in
front of the strip cell until the latest branch met the target, then in
front of each branch cell, and the last of each line was trimmed. The ECO
lost its clock steps and its repair-only input delay.

Tree stage
----------

On the tree stage's estimate the top's registers reached 463.8 ps, from
445.2 to 474.3 ps, against a target of 463.4 ps, with four delay cells in
the strip's line and one in front of each side's ungated registers. Two
earlier trials of the same stage, not routed, showed why the structure
took this form: with the tree builder building under each gate, a gate's
32 registers got four levels of buffers and arrived 120 to 230 ps after the
ungated registers, and with one delay line for all branches the ungated
registers led the gated ones by about 70 ps.

Routed and flat figures
-----------------------

The layout routed with no router violation. The sign-off command's
``parasitics``, ``slack``, ``clocks`` and ``electrical`` checks passed on
it (setup +73.1 ps, hold +13.2 ps), and the flat checks read the figures
below (``make clock-insertion``, ``make flat-timing``), against release 1.1.

=============================================  =============  =============
figure                                         r032 and r033  r034
=============================================  =============  =============
top registers less tiles' registers, SS mean   +86.2 ps       +25.5 ps
same at FF                                     +33.3 ps       -16.8 ps
latest sink, SS                                588.5 ps       481.8 ps
skew over the registers of both levels, SS     191.0 ps       82.1 ps
lead of tile-input drivers, FF                 44.7 ps        22.5 ps
lag of tile-output takers, FF                  34.7 ps        -15.5 ps
SRAM lead, SS                                  66 to 77 ps    45.0 to 74.0 ps
SRAM lead, FF                                  37 to 44 ps    20.6 to 41.8 ps
flat hold, FF                                  +11.6 ps       +8.3 ps
hold buffers of the top                        2,203          926
=============================================  =============  =============

The balance and the insertion missed. The delay line and the strip's tree
scale with the corner unlike the tile's tree: the strip's part after the H
input goes from 383 ps at SS to 202 ps at FF (0.53), the tiles' from
357.5 to 218.7 ps (0.61), so the top's registers sit 25.5 ps late at SS
and 16.8 ps early at FF. Balancing them at SS alone would have left the
earliest tile-input driver about 36 ps ahead at FF, over the 32 ps that
the tile's budgets assume. The tree stage's estimate also read the trunk
about 18 ps slower than extraction did, and the trunk beyond the H input
was not shared with the strip, so the estimate's balance did not carry to
the extracted layout. The design review of the plan (design review,
section 6) found the same scaling fault.

The next design (r035) takes the strip's branch from a tap of its own
beside the southern row's tap, so that the strip shares the trunk with the
tiles as far as the taps and needs little delay.
