.. ===========================================================================
.. r027_release_rehearsal.rst
.. Clean make signoff and release runs of commit 014b847
.. ===========================================================================

=====================================================
r027 Clean make signoff and release runs of 014b847
=====================================================

``make signoff`` ran on a clean clone of commit 014b847, with a build
folder that started empty and the locked limits beside the clone, and
exited 0 in 60.2 minutes. Besides the runs of r026 it judged the tile's drop
a second time with the feed points of the mirrored east column, and the
combined drop took each tile's own drop from its column's run. Both levels
were rebuilt byte for byte as in r026, and the sha256 sums begin as below.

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
  PASS  ir  2 of 2 items passed (east feed points, 221 VDD and 221 VSS)
  SIGNOFF PARTIAL ufd_tile (not signed off): 1 passed; not run: ...
  SIGNOFF OPEN ufd_mesh (not signed off): 29 passed; open: mutants;
  not applicable: frozen, antenna, rebuilt, faults

The record check found every figure within 2% of runs/signoff.csv (18 of
18 for the tile, 19 of 19 for the top). Then ``make handoff``,
``make timing-reports``, ``make ir-reports`` and ``make hold-classes`` ran
on the clone's build, each exiting 0, and the sign-off command ran with
``--release`` at both levels, the tile first.

The release runs ended as below. The tile passed every bar. The top failed
on the mutant draw over all modules alone, the row that stands in
signoff/pending, since a release run leaves nothing open.

::

  SIGNOFF PASS ufd_tile: 27 passed; not applicable: frozen, macros,
  antenna, rebuilt, levels, goals, faults
  FAIL  mutants  1 of 2 items passed
        fail all: 80 % (at least 85), 24 of 30 caught
  SIGNOFF FAIL ufd_mesh (not signed off): 29 passed; failed: mutants;
  not applicable: frozen, antenna, rebuilt, faults

The first release run of the top was killed by the kernel for want of
memory after 279 s, when a second clean rebuild and a CI run were started
beside it, and its second run, alone with the CI run, took 19.9 minutes.
That second rebuild also lost a routing check of its tile to the same
shortage and was stopped. Neither run is counted.

The figures of the runs are listed below.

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
hold buffers, tile and top             629, 1,139
scan shift, four-state reset           pass, pass
=====================================  ==================================

The IR reports read as below at 1.25 times the peak-load power.

::

  level             at peak            x 1.25          worst instance
                       (mV)     (%)      (mV)     (%)
  tile                 1.61   0.231      2.02   0.288  clkbuf_0_clk
  mirrored_tile        1.63   0.233      2.04   0.291  clkbuf_0_clk
  top                  6.47   0.925      8.09   1.156  clk_sram_r0_c1
  worst combined at 1.25 x      9.51 mV, 1.359% at a cell of u_tile_r0_c1

The timing reports read the worst slack below (ps), each level alone
against its port budgets. The tile's setup at SS is on its scan outputs,
where the reports take the reference register's early arrival and sign-off
its late one (integration notes, section 6.1).

==========  ======  ============  ============
level       mode    setup at SS   hold at FF
==========  ======  ============  ============
tile        func    8.5           11.9
tile        shift   884.0         11.9
top         func    112.9         14.5
top         shift   629.6         14.5
==========  ======  ============  ============

``.ci/run`` ran beside it on another clean clone of 014b847 with an empty
home folder and exited 0 in 21.6 minutes, slower than the 17.6 of r026
because it shared the machine with the layout runs.

Not run here: the latency check of r028, which came in a later commit.
