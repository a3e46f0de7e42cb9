.. ===========================================================================
.. r015_clean_rebuild.rst
.. Clean-checkout CI run and make signoff
.. ===========================================================================

===========================================
r015 Clean-checkout CI run and make signoff
===========================================

``.ci/run`` ran on a clean checkout of commit 22ce227 with an empty home
folder and exited 0 in 23.8 minutes, with a whole sign-off run beside it on
the same machine. An earlier run on commit 1f1e555, alone, took 18.8
minutes. The mesh's bench, mutants and coverage take most of that time.

``make signoff`` then ran on a clean checkout of commit 4fc99bf, with no
build folder. It synthesized both levels, rebuilt them to GDS and views,
ran the sign-off command on the tile and then the top, and ran the
project's own checks. The rebuilt tile's final DEF and netlist and the
top's final DEF are byte for byte those of r011, r012 and r014. The tile's
run ended as below, and its figures lay within 2% of runs/signoff.csv.

::

  SIGNOFF PASS ufd_tile: 26 passed; not applicable: lock, frozen, macros,
  antenna, rebuilt, levels, goals, faults

The top's run ended as below. The lock check had no copy of the locked
limits to compare with in that folder, and the figures lay within 2% of
runs/signoff.csv.

::

  SIGNOFF OPEN ufd_mesh (not signed off): 28 passed; open: mutants;
  not applicable: lock, frozen, antenna, rebuilt, faults

Of the project's own checks, flat timing, clock insertion, SLVT share,
combined drop, both scan shift runs and the four-state run passed, and the
top's flat utilization failed as listed (47.6% against 52%), so the target
exited with an error. The whole target took 75.6 minutes.
