.. ===========================================================================
.. r020_clean_signoff.rst
.. Clean make signoff after the top's grid change
.. ===========================================================================

======================================================
r020 Clean make signoff after the top's grid change
======================================================

``make signoff`` ran on a clean clone of commit 64f4f21, with an empty home
folder, no build folder and the locked limits beside the clone (43.8
minutes). It rebuilt both levels with final DEFs, netlists, LEF and Liberty
byte for byte those of the working build of r019. Their sha256 sums begin
as below.

=============================  ============
file                           sha256
=============================  ============
ufd_tile final.def             f25028a1bb25
ufd_tile final.v               cdda7a829fe8
ufd_mesh final.def             1c8a279eae49
ufd_mesh final.v               425e98ef99f5
ufd_mesh_slow.lib              43d7ba22f63d
ufd_mesh.lef                   283c77b0495b
=============================  ============

The grid stage wrote feed points equal to the committed
signoff/ufd_mesh.power.toml. The sign-off command ended as below.

::

  SIGNOFF PASS ufd_tile: 27 passed; not applicable: frozen, macros,
  antenna, rebuilt, levels, goals, faults
  SIGNOFF OPEN ufd_mesh (not signed off): 29 passed; open: mutants;
  not applicable: frozen, antenna, rebuilt, faults

The lock check passed at both levels, and the record check found every
figure within 2% of runs/signoff.csv (18 of the tile, 19 of the top, whose
rows r019 had written). The top's drop is 0.532% on VDD and 0.721% on VSS,
setup +76.6 ps and hold +14.1 ps, as in r019. The project's own checks gave
the figures of r019 (combined drop 0.880% and 1.074%, flat timing, insertion
and SLVT share passing, scan shift and four-state passing), and the target
exited with an error from the utilization check alone (top 47.61% flat
against 52%).

``.ci/run`` then ran on a clean clone of commit 87a53a9 with an empty home
folder and exited 0 in 14.1 minutes.
