.. ===========================================================================
.. r026_clean_signoff.rst
.. Clean make signoff and CI of the six-row mesh
.. ===========================================================================

==================================================
r026 Clean make signoff and CI of the six-row mesh
==================================================

``make signoff`` ran on a clean clone of commit 02a5c56, with no build
folder and the locked limits beside the clone (46.9 minutes). It rebuilt
both levels with final DEFs and netlists byte for byte those of the working
build, although the clone's clock tree stage ran with the SRAM lead window
of commit bc65b46 (its top at 64 ps in place of 150 ps on the estimate),
which no pair reached either way. Their sha256 sums begin as below.

=============================  ============
file                           sha256
=============================  ============
ufd_tile final.def             2f84bfa506cc
ufd_tile final.v               d104533bdfcb
ufd_mesh final.def             4065c9412b49
ufd_mesh final.v               99d509439562
ufd_mesh_slow.lib              de5d85f462bd
ufd_mesh.lef                   cee3de7e1b30
=============================  ============

The sign-off command ended as below.

::

  SIGNOFF PASS ufd_tile: 27 passed; not applicable: frozen, macros,
  antenna, rebuilt, levels, goals, faults
  SIGNOFF OPEN ufd_mesh (not signed off): 29 passed; open: mutants;
  not applicable: frozen, antenna, rebuilt, faults

The lock check passed at both levels, and the record check found every
figure within 2% of runs/signoff.csv (18 of 18 for the tile, 19 of 19 for
the top). The mutant draw over all modules caught 24 of 30 at the top
against a bar of 26; its row in signoff/pending names the survivors and
the reach check that shows them unreachable (r022). The project's own
checks all passed, and the target exited 0.

=====================================  ==================================
figure                                 value
=====================================  ==================================
tile setup at SS, hold at FF           +27.6 ps, +11.9 ps
top setup at SS, hold at FF            +113.0 ps, +14.5 ps
flat setup at SS                       +20.8 ps, both modes
flat hold at SS and FF                 +29.8 ps and +11.9 ps, both modes
flat hold across tile edges at FF      +40.0 ps (out of a tile) or more
root hop, flat at SS                   +125.1 ps setup, +90.5 ps hold
clock insertion, flat at SS            447.4 ps, skew 94.1 ps
tile drop, VDD and VSS                 0.228%, 0.231% (limit 0.48%)
top drop, VDD and VSS                  0.641%, 0.925% (limit 1.92%)
combined drop at 1.25 x peak           1.038% VDD, 1.356% VSS
tile power, top power (TT, window)     2.11 mW, 66.8 mW
SLVT share                             8.72%
flat utilization, tile and top         58.00%, 52.01%
tile cells, synthesized and routed     29,061, 32,714
top cells, synthesized and routed      5,051, 12,396
scan shift, four-state reset           pass, pass
=====================================  ==================================

``make drop-maps`` then drew the committed drop maps from the clone's
sign-off runs.

``.ci/run`` ran beside it on another clean clone of commit 02a5c56 with an
empty home folder and exited 0 in 17.6 minutes. The commits after 02a5c56
change only documents, records, pictures and the tool list.
