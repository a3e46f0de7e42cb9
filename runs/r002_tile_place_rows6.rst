.. ===========================================================================
.. r002_tile_place_rows6.rst
.. First placement of the six-row tile
.. ===========================================================================

=========================================
r002 First placement of the six-row tile
=========================================

The six-row tile (29,061 synthesized cells) was taken through floorplan,
grid, pins, scan swap, global placement, scan stitch and detailed placement
with timing repair at the slow corner, with 5% derates and 35 ps of setup
uncertainty.

The first pin placement predicted the strap positions and put six link pins
under VSS straps, which the floorplan check caught. The pins stage was moved
after the grid stage, so that it reads the straps from the database. A first
constraint set gave the straps ``tile_col`` and ``tile_row`` a 500 ps input
budget, which made them the worst path at -63.8 ps. They are static, and the
budget was set to 50 ps.

The final run placed at WNS +25.8 ps and TNS 0 on a die of 95.8 x 71.8 um
(58.0% of the synthesized area over the core, 66.2% with scan, repair and
taps). The worst path ran from a chain-ending lockup latch to ``scan_out``,
which launches on the falling edge and has 40% of the period outside. Register
to register paths had +42.6 ps. The placed netlist was proved equivalent to
the RTL.
