.. ===========================================================================
.. r033_release_1_1.rst
.. Release 1.1: clean make signoff and release runs of 345bcf9
.. ===========================================================================

=====================================================
r033 Release 1.1: clean make signoff and release runs
=====================================================

Release 1.1 is commit 345bcf9. On 2026-12-22 ``make signoff`` ran on a
clean clone of it, with a build folder that started empty and the locked
limits beside the clone, and exited 0 in 52.8 minutes. It rebuilt both
levels to GDS, ran the sign-off command on the tile, on the tile's drop with
the east column's feed points and on the top, checked the committed feed
points of both levels against the grids, and ran every check of the
project's own. The tile's release run started once the tile's own run had
ended, beside the top's part of ``make signoff``, and the top's release run
once the top's layout stood, so the machine was not left to one run.

The databases, netlists and the tile's LEF are identical to those of the
working build of r032, as their sha256 sums show. The GDS of each level
differs from r032's only in the time stamps of its library and structure
records (1 and 217 records in the tile, 1 and 260 at the top), which were
compared record by record.

=============================  ============
file                           sha256
=============================  ============
ufd_tile final.odb             81567b774a12
ufd_tile final.v               0d3217de2267
ufd_tile.lef                   f0e313697e0b
ufd_mesh final.odb             6034a2800b8b
ufd_mesh final.v               ea7a6766ce92
=============================  ============

The sign-off command ended as below, with the locked limits compared and
every recorded figure within 2% of runs/signoff.csv (18 of 18 for the tile,
19 of 19 for the top).

::

  SIGNOFF OPEN ufd_tile (not signed off): 27 passed; open: goals; not
  applicable: frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF PARTIAL ufd_tile (not signed off): 1 passed (ir, east feed
  points: 0.19371 % VDD, 0.19886 % VSS, at most 0.48)
  SIGNOFF OPEN ufd_mesh (not signed off): 27 passed; open: mutants,
  levels, goals; not applicable: frozen, antenna, rebuilt, faults

The tile's mutant draws caught 30 of 30 and 20 of 20 with the measure case
of commit d3c0ce4. The top's levels check is open because the tile's run is
open on its own goal. ``make handoff`` and ``make timing-reports`` then ran
on the clone's build and exited 0. ``make ir-reports`` first stopped at the
drop maps, since the new machine lacked matplotlib, and passed once it had
been installed. ``make hold-classes`` exited 0.

The sign-off command then ran with ``--release`` at both levels. The tile
ended in 15.6 minutes and the top in 22.7 minutes, as below.

::

  FAIL  goals    0 of 1 items passed
        fail die_area_um2: 7131.9 (at most 6881)
  SIGNOFF FAIL ufd_tile (not signed off): 27 passed; failed: goals
  FAIL  mutants  1 of 2 items passed
        fail all: 80 % (at least 85), 24 of 30 caught
  FAIL  levels   0 of 1 items passed
  FAIL  goals    2 of 3 items passed
        fail die_area_um2: 86125 (at most 83989)
  SIGNOFF FAIL ufd_mesh (not signed off): 27 passed; failed: mutants,
  levels, goals

Release 1.1 is therefore not signed off. The tile fails on its die area
goal alone, and the top on its die area goal, its mutant draw over all
modules and the tile's failed release run. Each goal and the top's draw
stand in signoff/pending with their reasons.

The figures of the run are listed below against release 1.0 (r029). They
are those of the README's targets table.

=====================================  ==================================  ==================================
figure                                 release 1.0 (r029)                  release 1.1
=====================================  ==================================  ==================================
tile setup at SS, hold at FF           +27.6 ps, +11.9 ps                  +39.1 ps, +11.6 ps
top setup at SS, hold at FF            +113.0 ps, +14.5 ps                 +68.5 ps, +14.9 ps
flat setup at SS                       +20.8 ps, both modes                +28.6 ps func, +544.4 ps shift
flat hold at SS and FF                 +29.8 ps and +11.9 ps, both modes   +24.0 ps and +11.6 ps, both modes
root hop, flat at SS                   +125.1 ps setup, +90.5 ps hold      +121.6 ps setup, +101.2 ps hold
clock insertion, flat at SS            447.4 ps                            588.5 ps
tile drop, west feed points            0.228% VDD, 0.231% VSS              0.195% VDD, 0.196% VSS
tile drop, east feed points            0.224% VDD, 0.233% VSS              0.194% VDD, 0.199% VSS
top drop                               0.641% VDD, 0.925% VSS              0.623% VDD, 0.943% VSS
combined drop at 1.25 x peak           1.038% VDD, 1.359% VSS              1.022% VDD, 1.374% VSS
tile power, top power (TT, window)     2.11 mW, 66.8 mW                    2.28 mW, 68.5 mW
SLVT share                             8.72%                               10.13%
flat utilization, tile and top         58.00%, 52.01%                      57.93%, 52.00%
die area, tile and top                 6,880.1 um2, 83,989 um2             7,131.9 um2, 86,124.8 um2
cells, tile and top, synthesized       29,061 and 5,051                    30,350 and 5,011
round interval, workload latency       800 cycles, 14,561 cycles           800 cycles, 15,515 cycles
latency at the end of the budget       19,190 cycles (RTL)                 19,195 cycles (RTL)
bench simulation time                  36.6 s (r022)                       30.4 to 30.7 s
mutants, tile, all and control         not recorded                        30 of 30, 20 of 20
mutants, top, all and control          24 of 30, 16 of 20                  24 of 30, 16 of 20
hold buffers, tile and top             629, 1,139                          719, 2,203
scan shift, four-state reset           pass, pass                          pass, pass
=====================================  ==================================  ==================================

The IR reports read as below at peak and at 1.25 times the peak-load power
(mV, % of 0.70 V, worst instance).

::

  VDD (power rail)
    tile                 1.36   0.195      1.70   0.244  clkbuf_0_clk
    mirrored_tile        1.36   0.194      1.69   0.242  clkbuf_0_clk
    top                  4.36   0.623      5.45   0.778  FILLER_545_370
    worst combined at 1.25 x      7.15 mV, 1.022% at a cell of u_tile_r2_c0
  VSS (ground rail)
    tile                 1.37   0.196      1.71   0.245  FILLER_142_1037
    mirrored_tile        1.39   0.199      1.74   0.249  FILLER_142_1037
    top                  6.60   0.943      8.25   1.178  u_sram_r3_c1_odd.u_ram
    worst combined at 1.25 x      9.62 mV, 1.374% at a cell of u_tile_r0_c0

The timing reports read the worst slack below (ps), each level alone
against its port budgets. The tile's worst setup path is the output path
from ``g_row[4].g_col[7]`` ``w_parent[2]`` to ``inner_out[74]``, which the
reports time from the reference register's early arrival (integration
notes, section 6.1), so they read it 28.4 ps below sign-off.

==========  ======  ============  ============
level       mode    setup at SS   hold at FF
==========  ======  ============  ============
tile        func    10.7          11.6
tile        shift   886.3         11.6
top         func    71.9          14.9
top         shift   544.4         14.9
==========  ======  ============  ============

``.ci/run`` passed on a clean clone of commit 76ff7c1, whose files differ
from the release only in runs/signoff.csv, with an empty home folder and a
bare path in 18.3 minutes. A run on the release's documents is in the
README.

Not checked in this run: the drop maps were drawn from its sign-off runs
in the working checkout (``make drop-maps``), not in the clone.
