.. ===========================================================================
.. r017_clean_signoff.rst
.. Clean-checkout make signoff after the tool hooks
.. ===========================================================================

============================================================
r017 Clean-checkout make signoff after the tool hooks
============================================================

Commit e0e1111 moved the router's own extraction option, its rule-check
message and the top's tree options into the tool folder, and commit 237a763
made the combined drop check read the band around each tile. ``make
signoff`` then ran on a clean clone of commit f18b6a0 with no build folder
(79 minutes). Beside it, ``.ci/run`` ran on another clean clone of the same
commit with an empty home folder and exited 0 in 26.0 minutes.

The rebuilt layouts and views match the earlier ones byte for byte. The
sha256 sums of the clean build begin as below, and the same sums were read
from the build of r014 before the change.

=============================  ============
file                           sha256
=============================  ============
ufd_tile final.def             f25028a1bb25
ufd_tile final.v               cdda7a829fe8
ufd_tile_slow.lib              bd2fad7e0f5a
ufd_tile.lef                   1fda71c6e5d7
ufd_mesh final.def             3ec9d24fa243
ufd_mesh final.v               f6c4b19378d5
ufd_mesh_slow.lib              9aa382b56d62
ufd_mesh.lef                   55b81ff3d287
=============================  ============

The GDS files differ, because both GDS writers stamp the date into the
header. The sign-off command ended as below at both levels.

::

  SIGNOFF PASS ufd_tile: 26 passed; not applicable: lock, frozen, macros,
  antenna, rebuilt, levels, goals, faults
  SIGNOFF OPEN ufd_mesh (not signed off): 28 passed; open: mutants;
  not applicable: lock, frozen, antenna, rebuilt, faults

The lock check had no copy of the locked limits beside the clone. Every
sign-off figure equals that of r014 (setup +29.3 and +72.2 ps, hold +10.9
and +14.1 ps, drop 0.172% and 1.869%, mutants 27 of 30 and 24 of 30).

The project's own checks gave the figures below. Only the combined drop
changed, through its new reading of the top's drop at each tile.

=================================  ============================  ============================
check                              r014                          r017
=================================  ============================  ============================
flat setup, SS, both modes         +32.4 ps                      +32.4 ps
flat hold, SS and FF               +22.6 ps and +10.9 ps         +22.6 ps and +10.9 ps
clock insertion, flat              482.3 ps                      482.3 ps
SLVT share                         9.5%                          9.5%
combined drop, VDD                 1.140%                        1.243% at tile r2_c0
combined drop, VSS                 2.336%                        2.336% at the top's own cells
utilization, top flat              47.6% (miss)                  47.6% (miss)
scan shift, tile and top           pass                          pass
four-state reset                   pass                          pass
=================================  ============================  ============================

On VSS the top's node near the centre of tile r0_c0 reads 5.61 mV, and
the top's cells within 2 um of its outline read up to 10.77 mV, so the
tile's figure rises from 1.180% to 2.099% at 1.25 times peak load. Every
band maximum lies in the gap between the tiles and an SRAM flank, at about
21 um or 213 um (for r0_c0, the SRAM clock buffer ``clk_sram_r0_c0``). The
M1 rails there carry those cells' own local drop, so the band figures are a
pessimistic bound on the top's drop at a tile's M7 landings, not a reading
of it. The worst on VSS stays the top's own clock buffer
``clk_sram_r3_c1`` at (213.5, 45.9) um, at 2.336%, which lies 27.9 um from
the nearest VSS feed point and 22.5 um from a VDD one. The target exited
with an error from the utilization check alone.

After this run, commits fc1fda8 and 68c6fa0 moved the skew bound back into
the flow settings, behind a procedure of the tool folder, and made the top's
final stage record the router's violation count. Both levels were rebuilt in
the working build with those commits, and their final DEFs, netlists, LEF
and Liberty kept the sums above. The top's count is 0.

``.ci/run`` then ran alone on a clean clone of commit ee8799c, with an
empty home folder, and exited 0 in 20.3 minutes.
