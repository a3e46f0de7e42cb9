.. ===========================================================================
.. r029_release_1_0.rst
.. Release 1.0: clean make signoff and release runs of c7c1371
.. ===========================================================================

=====================================================
r029 Release 1.0: clean make signoff and release runs
=====================================================

Release 1.0 is commit c7c1371. On 2026-12-21 ``make signoff`` ran on a
clean clone of it, alone on the machine, with a build folder that started
empty and the locked limits beside the clone, and exited 0 in 49.1
minutes. It rebuilt both levels to GDS byte for byte as r026 and r027 had,
ran the sign-off command on the tile, on the tile's drop with the east
column's feed points and on the top, and every check of the project's own,
the latency check of r028 among them. The sha256 sums begin as below.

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

The sign-off command ended as below, with the locked limits compared and
every recorded figure within 2% of runs/signoff.csv (18 of 18 for the tile,
19 of 19 for the top).

::

  SIGNOFF PASS ufd_tile: 27 passed; not applicable: frozen, macros,
  antenna, rebuilt, levels, goals, faults
  SIGNOFF PARTIAL ufd_tile (not signed off): 1 passed (ir, east feed
  points: 0.22429 % VDD, 0.23314 % VSS, at most 0.48)
  SIGNOFF OPEN ufd_mesh (not signed off): 29 passed; open: mutants;
  not applicable: frozen, antenna, rebuilt, faults

``make handoff``, ``make timing-reports``, ``make ir-reports`` and ``make
hold-classes`` then ran on the clone's build and exited 0, and the sign-off
command ran with ``--release`` at both levels, the tile first.

The release runs ended as below, the tile in 17.1 and the top in 20.9
minutes. The tile passed every bar. The top failed on the mutant draw over
all modules alone, the row that stands in signoff/pending, since a release
run leaves nothing open.

::

  SIGNOFF PASS ufd_tile: 27 passed; not applicable: frozen, macros,
  antenna, rebuilt, levels, goals, faults
  FAIL  mutants  1 of 2 items passed
        fail all: 80 % (at least 85), 24 of 30 caught
  SIGNOFF FAIL ufd_mesh (not signed off): 29 passed; failed: mutants;
  not applicable: frozen, antenna, rebuilt, faults

The figures of the run are listed below. They are those of the README's
targets table.

=====================================  ==================================
figure                                 value
=====================================  ==================================
tile setup at SS, hold at FF           +27.6 ps, +11.9 ps
top setup at SS, hold at FF            +113.0 ps, +14.5 ps
flat setup at SS                       +20.8 ps, both modes
flat hold at SS and FF                 +29.8 ps and +11.9 ps, both modes
root hop, flat at SS                   +125.1 ps setup, +90.5 ps hold
clock insertion, flat at SS            447.4 ps
tile drop, west feed points            0.228% VDD, 0.231% VSS
tile drop, east feed points            0.224% VDD, 0.233% VSS
top drop                               0.641% VDD, 0.925% VSS
combined drop at 1.25 x peak           1.038% VDD, 1.359% VSS
tile power, top power (TT, window)     2.11 mW, 66.8 mW
SLVT share                             8.72%
flat utilization, tile and top         58.00%, 52.01%
cells, tile and top, synthesized       29,061 and 5,051
round interval, workload latency       800 cycles, 14,561 cycles
latency at the end of the budget       19,190 cycles (RTL)
hold buffers, tile and top             629, 1,139
scan shift, four-state reset           pass, pass
=====================================  ==================================

The IR reports read as below at 1.25 times the peak-load power.

::

  VDD  tile           1.59 mV  0.228%  x 1.25  1.99 mV  0.284%  clkbuf_0_clk
       mirrored_tile  1.57 mV  0.224%          1.96 mV  0.280%  clkbuf_0_clk
       top            4.49 mV  0.641%          5.61 mV  0.801%  clk_sram_r2_c1
       worst combined at 1.25 x  7.26 mV, 1.038% at a cell of u_tile_r3_c0
  VSS  tile           1.61 mV  0.231%  x 1.25  2.02 mV  0.288%  clkbuf_0_clk
       mirrored_tile  1.63 mV  0.233%          2.04 mV  0.291%  clkbuf_0_clk
       top            6.47 mV  0.925%          8.09 mV  1.156%  clk_sram_r0_c1
       worst combined at 1.25 x  9.51 mV, 1.359% at a cell of u_tile_r0_c1

The timing reports read the worst slack below (ps), each level alone
against its port budgets, in agreement with r027.

==========  ======  ============  ============
level       mode    setup at SS   hold at FF
==========  ======  ============  ============
tile        func    8.5           11.9
tile        shift   884.0         11.9
top         func    112.9         14.5
top         shift   629.6         14.5
==========  ======  ============  ============

``.ci/run`` passed on a clean clone of commit 533dd78, whose files differ
from the release only in documents and records, with an empty home folder
in 17.2 minutes.

Open at the release, each in signoff/pending or the README: the mutant draw
over all modules at the top (24 of 30 against 26), which keeps the top from
SIGNOFF PASS and fails its release run. The proposed goal on the top's
``die_area_um2`` (83,989 um2) is not among the locked limits, so no run
compared it.
