.. ===========================================================================
.. r042_release_1_2.rst
.. Release 1.2: clean make signoff and release runs of 6f021eb
.. ===========================================================================

=====================================================
r042 Release 1.2: clean make signoff and release runs
=====================================================

Release 1.2 is commit 6f021eb. On 2026-12-22 ``make signoff`` ran on a
clean clone of it, with a build folder that started empty, and exited 0 in
58.1 minutes. It rebuilt both levels to GDS, ran the sign-off command on the
tile, on the tile's drop with the east column's feed points and on the top,
checked the committed feed points of both levels against the grids, and ran
every check of the project's own: flat timing, clock insertion, SLVT share,
utilization, combined drop, the scan shift of both levels, the four-state
run and the latency check. The locked limits stood beside the clone only
from the top's run on, so the tile's run of ``make signoff`` judged no lock
(N/A); the tile's release run compared it.

The databases and netlists are identical to those of the working builds,
the top's to r041's and the tile's to release 1.1's (r032, r033), as their
sha256 sums show.

=============================  ============
file                           sha256
=============================  ============
ufd_tile final.odb             81567b774a12
ufd_mesh final.odb             16211e58f68f
ufd_mesh final.v               d22ba38737ea
=============================  ============

The sign-off command ended as below.

::

  SIGNOFF PASS ufd_tile: 27 passed; not applicable: lock, frozen, macros,
  antenna, rebuilt, levels, faults
  SIGNOFF PARTIAL ufd_tile (not signed off): 1 passed (ir, east feed
  points)
  SIGNOFF OPEN ufd_mesh (not signed off): 29 passed; open: mutants; not
  applicable: frozen, antenna, rebuilt, faults

The sign-off command then ran with ``--release`` at both levels, each with
an output folder of its own so that the top's run of ``make signoff`` kept
reading the tile's run. The tile's release run started once the tile's part
of ``make signoff`` had ended and took 18.5 minutes; the top's started after
``make signoff`` and took 19.7 minutes.

::

  SIGNOFF PASS ufd_tile: 28 passed; not applicable: frozen, macros,
  antenna, rebuilt, levels, faults
  SIGNOFF FAIL ufd_mesh (not signed off): 29 passed; failed: mutants; not
  applicable: frozen, antenna, rebuilt, faults

The tile is signed off. The top fails on its mutant draw over all modules
alone, 23 of 30 caught against a bar of 26, with the survivors listed in
signoff/pending. Every recorded figure lay within 2% of runs/signoff.csv
at both levels (``record`` passed).

The project's own checks read the figures below.

==============================================  ===========================
figure                                          r042
==============================================  ===========================
flat setup at SS, both modes                    +28.6 ps
flat hold at SS and FF                          +24.0 ps, +11.6 ps
top registers' mean less tiles', SS             +4.0 ps
latest sink, SS                                 457.2 ps
skew over the registers of both levels, SS      59.0 ps
lag of takers of tile outputs, FF               -8.6 ps (limit 10)
lead of drivers of tile inputs, FF              17.3 ps (limit 32)
neighbouring tiles' register means, FF          1.7 ps (limit 5)
SRAM lead, SS and FF                            50.3-70.8 ps, 25.0-39.8 ps
SLVT share                                      10.11%
utilization, tile and top flat                  57.93%, 52.01%
combined drop at 1.25 x peak                    1.014% VDD, 1.372% VSS
latency, budget_end window                      19,195 cycles
scan shift, tile and top; four-state run        pass
==============================================  ===========================

Not run on the release clone: ``make handoff``, ``make timing-reports``,
``make ir-reports`` and ``make hold-classes``.
