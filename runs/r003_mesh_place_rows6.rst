.. ===========================================================================
.. r003_mesh_place_rows6.rst
.. First floorplan and placement of the top
.. ===========================================================================

=============================================
r003 First floorplan and placement of the top
=============================================

The top was floorplanned with a provisional abstract of the six-row tile
(97.4 x 73.2 um) and placed with the tiles and SRAMs fixed. The first macro
placement left the column channel at 12.024 um, over the 12 um limit, and
the tiles were then snapped to routing tracks (11.976 um column channel,
9.966 um row channels). The flank SRAMs stand 4.000 um from the tiles.

The core came to 248.3 x 343.2 um at 51.0% flat utilization. The width was
set by the flanks and the tile array, not by the utilization rule, which
asked for 243.3 um. ``check_placement`` reported no violations.
