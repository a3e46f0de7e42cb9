.. ===========================================================================
.. r046_release_1_3.rst
.. Release run of release 1.3
.. ===========================================================================

===============================
r046 Release run of release 1.3
===============================

Release 1.3 is commit e223f38. It carries the layouts of r045 and the
sign-off figures recorded from them. The run below was made on a clean
clone of that commit, with a build folder that started empty and the
locked limits visible beside the clone before anything started.

First attempt
-------------

A first clean clone of commit 2d2bbb8, the same design, ran ``make
signoff`` to the end in 61.2 minutes and exited 2. Its layouts were those
of r045 byte for byte (``final.odb`` of the tile 366ee300047b, of the top
8ea9287e353f), the tile ended SIGNOFF PASS with 28 checks passed, and
every check of the project's own passed. The top ended SIGNOFF FAIL with
28 checks passed, on its ``record`` check alone, because runs/signoff.csv
still held release 1.2's figures (setup +82.0 ps against +116.6 ps, wire
length 481,370 um against 460,807 um). The figures of that run were
recorded in commit e223f38, which then ran as below.

make signoff
------------

``make signoff`` on a clean clone of e223f38 exited 0 in 55.3 minutes. It
rebuilt both levels to the databases and netlists of r045 (``final.odb``
of the tile 366ee300047b, of the top 8ea9287e353f), ran the sign-off
command on the tile, on the tile's drop with the east column's feed
points and on the top, and passed every check of the project's own. The
verdicts are listed below.

========  ========================================================================
level     verdict of the sign-off command
========  ========================================================================
tile      SIGNOFF PASS, 28 checks passed
tile      drop with the east column's feed points: the IR check passed (0.193%
          VDD, 0.198% VSS); a run of one check ends SIGNOFF PARTIAL
top       SIGNOFF OPEN, 29 checks passed, open: mutants (23 of 30 caught)
========  ========================================================================

The sign-off figures of both levels are the ones recorded in
runs/signoff.csv. The tile reads setup +39.0 ps, hold +7.0 ps and
2.289 mW, the top setup +116.6 ps, hold +8.5 ps and 68.82 mW, at TT over
the power window for power.

Hand-off
--------

``make handoff``, ``make timing-reports``, ``make ir-reports`` and ``make
hold-classes`` then ran in the same clone and exited 0. ``make handoff``
found every view built by ``make signoff`` and rebuilt nothing. The drop
maps of ``make ir-reports`` need matplotlib, which the Python on the path
lacked, so it was installed from the package registry and the target run
again. The hand-off files are listed below with their sizes. The SPEF of
each corner comes from the one set of RC rules that the kit has, so the
three files of a level are the same size. The ring's register map is the
interface specification, section 4.2.

=====  =================  =========================================================  ==========
level  view               file                                                       bytes
=====  =================  =========================================================  ==========
tile   GDS                ``build/ufd_tile/final.gds``                               46,953,938
tile   LEF                ``build/ufd_tile/ufd_tile.lef``                            178,601
tile   Liberty, SS        ``build/ufd_tile/ufd_tile_slow.lib``                       3,105,144
tile   Liberty, TT        ``build/ufd_tile/ufd_tile_typical.lib``                    3,110,927
tile   Liberty, FF        ``build/ufd_tile/ufd_tile_fast.lib``                       3,177,902
tile   netlist            ``build/ufd_tile/final.v``                                 4,234,335
tile   SPEF, SS           ``build/ufd_tile/ufd_tile_slow.spef``                      38,781,812
tile   SPEF, TT           ``build/ufd_tile/ufd_tile_typical.spef``                   38,781,812
tile   SPEF, FF           ``build/ufd_tile/ufd_tile_fast.spef``                      38,781,812
tile   SDC, func          ``build/ufd_tile/ufd_tile_func.sdc``                       508,330
tile   SDC, shift         ``build/ufd_tile/ufd_tile_shift.sdc``                      508,380
top    GDS, tiles merged  ``build/ufd_mesh/final.gds``                               85,138,602
top    LEF                ``build/ufd_mesh/views/ufd_mesh.lef``                      36,971
top    Liberty, SS        ``build/ufd_mesh/views/ufd_mesh_slow.lib``                 523,171
top    Liberty, TT        ``build/ufd_mesh/views/ufd_mesh_typical.lib``              526,852
top    Liberty, FF        ``build/ufd_mesh/views/ufd_mesh_fast.lib``                 518,912
top    netlist            ``build/ufd_mesh/final.v``                                 1,594,345
top    SPEF, SS           ``build/ufd_mesh/views/ufd_mesh_slow.spef``                19,655,481
top    SPEF, TT           ``build/ufd_mesh/views/ufd_mesh_typical.spef``             19,655,481
top    SPEF, FF           ``build/ufd_mesh/views/ufd_mesh_fast.spef``                19,655,481
top    SDC, func          ``build/ufd_mesh/views/ufd_mesh_func.sdc``                 1,334
top    SDC, shift         ``build/ufd_mesh/views/ufd_mesh_shift.sdc``                1,321
top    SDC, as resolved   ``build/ufd_mesh/views/ufd_mesh.sdc``                      71,261
both   timing report      ``build/checks_sta/timing_reports/flat_func_FF.rpt``       81,607
both   timing report      ``build/checks_sta/timing_reports/flat_func_SS.rpt``       102,383
both   timing report      ``build/checks_sta/timing_reports/flat_shift_FF.rpt``      87,510
both   timing report      ``build/checks_sta/timing_reports/flat_shift_SS.rpt``      85,933
both   timing report      ``build/checks_sta/timing_reports/flat_summary.rpt``       1,763
both   timing report      ``build/checks_sta/timing_reports/ufd_mesh_func_FF.rpt``   63,423
both   timing report      ``build/checks_sta/timing_reports/ufd_mesh_func_SS.rpt``   61,822
both   timing report      ``build/checks_sta/timing_reports/ufd_mesh_shift_FF.rpt``  82,513
both   timing report      ``build/checks_sta/timing_reports/ufd_mesh_shift_SS.rpt``  81,113
both   timing report      ``build/checks_sta/timing_reports/ufd_tile_func_FF.rpt``   16,847
both   timing report      ``build/checks_sta/timing_reports/ufd_tile_func_SS.rpt``   16,858
both   timing report      ``build/checks_sta/timing_reports/ufd_tile_shift_FF.rpt``  16,888
both   timing report      ``build/checks_sta/timing_reports/ufd_tile_shift_SS.rpt``  16,899
both   IR report          ``build/ir_reports/combined_drop.rpt``                     3,571
both   IR report          ``build/ir_reports/signoff_drop.txt``                      563
both   IR report          ``build/ir_reports/ufd_mesh_drop.png``                     107,360
both   IR report          ``build/ir_reports/ufd_tile_drop.png``                     102,523
both   IR report          ``build/ir_reports/ufd_tile_east_drop.png``                102,421
top    register map       ``doc/interface.rst``                                      23,976
=====  =================  =========================================================  ==========

The timing reports time each level alone with its neighbours' budgets,
in the router's timer. Their summary lines were these::

  ufd_tile func SS  setup WNS      9.8 ps   hold WNS  18.9 ps
  ufd_tile func FF  setup WNS     41.9 ps   hold WNS   7.0 ps
  ufd_mesh func SS  setup WNS    116.5 ps   hold WNS  39.8 ps
  ufd_mesh func FF  setup WNS    378.2 ps   hold WNS   7.5 ps
  flat     func SS  setup WNS     48.0 ps   hold WNS  19.5 ps
  flat     func FF  setup WNS    362.4 ps   hold WNS   6.5 ps

The tile's setup reads 29.2 ps under sign-off's +39.0 ps there, on its
scan outputs, because the router's timer applies the reference
register's clock to an output budget as r043 describes. The top's and
the flat figures agree with sign-off's and with ``make checks-sta``.

The IR reports at 1.25 times peak gave these lines::

  tile                 1.36 mV  0.194%   x 1.25  1.70 mV  0.242%
  top, VSS             6.67 mV  0.953%   x 1.25  8.34 mV  1.192%
  worst combined at 1.25 x   9.59 mV, 1.370% at a cell of u_tile_r0_c0
  combined_drop_VDD_pct 1.012 (limit 3.0)
  combined_drop_VSS_pct 1.370 (limit 3.0)

``make hold-classes`` counted 420 hold buffers in the tile, 405 of them on
scan shift paths, and 230 in the top, with 7 links of top segments across
branches and 24 hold buffers on the top's scan inputs, the counts of
r045.

Release runs
------------

``signoff run --release`` then ran at both levels in the same clone, each
with a folder of its own under ``build/signoff_release``, one after the
other and with nothing else running. The tile ended SIGNOFF PASS with 28
checks passed in 15.6 minutes. The top ended SIGNOFF FAIL with 29 checks
passed in 23.5 minutes, on its mutant draw over all modules alone (23 of
30 caught against a bar of 26, one more replaced as proved equivalent),
with the seven survivors of release 1.2 that signoff/pending lists.
Between ``make signoff`` and these runs, a second clean clone of e223f38
ran ``.ci/run`` with an empty home folder and exited 0 in 15.2 minutes.

