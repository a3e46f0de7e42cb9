.. ===========================================================================
.. r037_top_tree_strip_cells.rst
.. Fourth tree design of release 1.2: strip tap on the H centre
.. ===========================================================================

========================================================================
r037 Fourth tree design: strip tap on the H centre, strip and side cells
========================================================================

The fourth design answers two faults of r036: the strip tap loaded the net
of the H's southern node alone, which put the southern tile rows 6 to 8 ps
after the northern ones, and the ingress's gates cells, the farthest loads
of the strip tap's net, came out 23 ps late. The strip tap was hung on the
H's centre node instead, just below the southern node, and drove a strip
cell under the spine, which drove a side cell in the middle of each side,
which drove that side's three branch cells. Electrical repair after the
tree kept 20% of each slew limit in hand.

The layout was built to the end of the ECO and judged on the flow's own
report on extracted wires, without a sign-off run, because it missed by
far:

::

  Late clock arrival on extracted wires at the slow corner, derated, in ps
    tile registers, flat (pin mean plus tree)       444.8
    top registers                                   438.9 to 483.5
    top registers, mean                             457.6

Against the tiles' mean, the view's figure less 7.3 ps, the top's
registers stood 20.1 ps late, and the strip's two extra levels left every
branch later than its aim on the tree stage's estimate, where the delay
lines can only add. Hold repair at global route inserted 1,060 buffers, and
the top ended with 1,528: on global routes the SRAM pairs' clock pins read
393.7 to 453.4 ps, up to 60 ps later than extraction reads them, so the
SRAM requests looked short of hold there.

The next design (r038) keeps the strip tap on the H's centre node but
drives the six branch cells from it directly, as in r036, so that every
branch arrives early and its own delay line and trim bring it to its aim.
Hold is no longer repaired on global routes, only after the tree on
placement estimates and in the ECO on extracted wires.
