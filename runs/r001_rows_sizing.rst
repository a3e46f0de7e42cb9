.. ===========================================================================
.. r001_rows_sizing.rst
.. Trial synthesis of the tile at 5, 6 and 7 rows
.. ===========================================================================

=====================================
r001 Tile size against rows per tile
=====================================

The tile was synthesized at the slow corner with the project's synthesis
script (registers kept for sign-off, LVT, RVT and SLVT) at each accepted
number of element rows, from the tile RTL of commit 93ae7b0 with only
``ROWS`` changed in the package. The counts are listed below.

======  =======  =========  ==========  ============  ==========================
ROWS    cells    registers  area (um2)  against 26k   slack estimate at 1.25 ns
======  =======  =========  ==========  ============  ==========================
5       24,429   3,734      3,192.9     -6.0%         +2 ps
6       29,061   4,408      3,782.8     +11.8%        +5 ps
7       33,645   5,082      4,389.1     +29.4%        +4 ps
======  =======  =========  ==========  ============  ==========================

An element costs about 585 cells, so a tile row of eight is about 4,600
cells. The tile comes nearest the planned 26,000 cells at five rows, which
sets the largest supported distance at 21. ``ROWS`` was set to 5.

Without the kept registers the six-row tile synthesized to 28,139 cells,
still further from the plan than the five-row tile.
