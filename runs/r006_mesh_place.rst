.. ===========================================================================
.. r006_mesh_place.rst
.. Floorplan and placement of the top with five-row tiles
.. ===========================================================================

=======================================================
r006 Floorplan and placement of the top, five-row tiles
=======================================================

The top was floorplanned against the abstract of the placed five-row tile
and placed. The report is below.

::

  flat utilization (cells of both levels, SRAMs)         48.0 %
  outline utilization (cells, taps, macros)            74.8 %
  check_placement: no violations

The core is 229.8 x 343.2 um. Its height is set by the flank of eight SRAMs
and its width by the flanks and the tile array, so the flat utilization is
47.6% at the floorplan and 48.0% after placement, against the 52% start
that the requirements plan. The shorter five-row tiles leave a 48 um strip
under the array, which holds the top's own 4,555 cells. The top is
therefore listed as a utilization miss.

The flow's own drop estimate read 1.39% on VSS, with the tiles at an assumed
1.6 W/mm2 and the SRAMs at 3 mW each. The tile power is not yet measured, so
the figure is an estimate only.
