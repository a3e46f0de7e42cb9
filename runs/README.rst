.. ===========================================================================
.. README.rst
.. Table of the implementation runs
.. ===========================================================================

====
Runs
====

Every run that decided something is listed below with the commit whose
files it ran and the figures it reported. A record of each stands beside
this table. Hold, overflow and DRC columns stay empty until a run reaches the
clock tree, global routing or GDS. Areas are standard-cell areas of one
level, without taps.

=====  ========  ======  ================  =========  ========  ======  ========  =====  ==========  ======================================
run    commit    level   stage reached     WNS (ps)   TNS (ps)  hold    overflow  DRC    area (um2)  record
=====  ========  ======  ================  =========  ========  ======  ========  =====  ==========  ======================================
r001   93ae7b0   tile    synthesis x 3     +2 to +5   0                                  3,193       r001_rows_sizing.rst
r002   d6d2889   tile    placement, ROWS 6 +25.8      0                                  4,294.6     r002_tile_place_rows6.rst
r003   d53b35f   mesh    placement, ROWS 6                                               840         r003_mesh_place_rows6.rst
r004   d6d2889   mesh    RTL bench, ROWS 6                                                           r004_bench_rows6.rst
r005   6adea61   tile    placement         +26.0      0                                  3,634.4     r005_tile_place.rst
r006   6adea61   mesh    placement                                                       882.4       r006_mesh_place.rst
r007   774aa15   model   sweep counts                                                                r007_model_growth.rst
r008   8e7885b   mesh    RTL bench                                                                   r008_bench.rst
r009   53ef831   mesh    RTL mutants                                                                 r009_mutants.rst
r010   811b16f   mesh    RTL bench, CI                                                               r010_bench_trim.rst
=====  ========  ======  ================  =========  ========  ======  ========  =====  ==========  ======================================
