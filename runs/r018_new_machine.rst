.. ===========================================================================
.. r018_new_machine.rst
.. Clean make signoff on a new machine, with the locked limits compared
.. ===========================================================================

==================================================================
r018 Clean make signoff on a new machine, locked limits compared
==================================================================

The machine of the earlier runs was replaced, and its build folders were
gone. ``make signoff`` ran on a clean clone of commit a9f84c0 with an empty
home folder and no build folder, this time with the locked limits beside
the clone, so the sign-off command's lock check compared them (59.5
minutes).

Both levels were rebuilt with final DEFs, netlists, LEF and Liberty whose
sha256 sums begin as in r017 (f25028a1bb25, cdda7a829fe8, 1fda71c6e5d7 and
bd2fad7e0f5a for the tile; 3ec9d24fa243, f6c4b19378d5, 55b81ff3d287 and
9aa382b56d62 for the top). The sign-off command ended as below.

::

  SIGNOFF PASS ufd_tile: 27 passed; not applicable: frozen, macros,
  antenna, rebuilt, levels, goals, faults
  SIGNOFF OPEN ufd_mesh (not signed off): 29 passed; open: mutants;
  not applicable: frozen, antenna, rebuilt, faults

The lock check passed at both levels (2 of 2 items each), and the record
check found every figure within 2% of runs/signoff.csv (18 figures of the
tile, 19 of the top). Every sign-off figure and every figure of the
project's own checks equals that of r017: setup +29.3 and +72.2 ps, hold
+10.9 and +14.1 ps, drop 0.172% and 1.869% (VSS), mutants 27 of 30 and 24
of 30, flat setup +32.4 ps, flat hold +22.6 ps at SS and +10.9 ps at FF,
insertion 482.3 ps, SLVT share 9.48%, combined drop 1.243% on VDD and
2.336% on VSS. The target exited with an error from the utilization check
alone (top 47.61% flat against 52%).
