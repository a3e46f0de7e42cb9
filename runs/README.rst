.. ===========================================================================
.. README.rst
.. Table of the implementation runs
.. ===========================================================================

====
Runs
====

Every run that decided something is listed below with the commit whose files
it ran and the figures it reported. A record of each stands beside this
table. Hold, overflow and DRC columns stay empty until a run reaches the
clock tree, global routing or GDS. WNS and hold are the flow's own figures
on extracted wires at SS and FF, except in the sign-off runs (r014, r015,
r017 to r020, r025 to r027, r029, r032, r033, r040 to r042 and r044 to r050, and r023 for the checks
that it ran), where they are the sign-off command's. DRC counts the router's
markers. Areas are standard-cell areas of one level, without taps. The
sign-off command's figures of the latest whole runs stand in
runs/signoff.csv, which scripts/record_figures.py writes from their
reports. Run
r031 ran on the working tree that was then committed as 36a005b (bench and
cases) on top of the RTL of 9721746. The tile of r032 was built from 9721746,
and its tops from the same RTL with the ECOs of f378c50 and b5a7f78. The
overflow of the f378c50 top was not read.

=====  ========  ======  =================  =========  ========  ======  ========  =====  ==========  ======================================
run    commit    level   stage reached      WNS (ps)   TNS (ps)  hold    overflow  DRC    area (um2)  record
=====  ========  ======  =================  =========  ========  ======  ========  =====  ==========  ======================================
r001   93ae7b0   tile    synthesis x 3      +2 to +5   0                                  3,193       r001_rows_sizing.rst
r002   d6d2889   tile    placement, ROWS 6  +25.8      0                                  4,294.6     r002_tile_place_rows6.rst
r003   d53b35f   mesh    placement, ROWS 6                                                840         r003_mesh_place_rows6.rst
r004   d6d2889   mesh    RTL bench, ROWS 6                                                            r004_bench_rows6.rst
r005   6adea61   tile    placement          +26.0      0                                  3,634.4     r005_tile_place.rst
r006   6adea61   mesh    placement                                                        882.4       r006_mesh_place.rst
r007   774aa15   model   sweep counts                                                                 r007_model_growth.rst
r008   8e7885b   mesh    RTL bench                                                                    r008_bench.rst
r009   53ef831   mesh    RTL mutants                                                                  r009_mutants.rst
r010   811b16f   mesh    RTL bench, CI                                                                r010_bench_trim.rst
r011   14f7af6   tile    GDS and views      +5.3       0         +11.9   0         0      3,869.2     r011_tile_route.rst
r012   1e908aa   mesh    GDS and views      +72.6      0         +14.4   0         0      1,848.7     r012_mesh_route.rst
r013   58ecdcc   both    coverage, checks                                                             r013_coverage_checks.rst
r014   782a85b   tile    sign-off           +29.3      0         +10.9   0         0      3,869.2     r014_signoff.rst
r014   782a85b   mesh    sign-off           +72.2      0         +14.1   0         0      1,848.7     r014_signoff.rst
r015   4fc99bf   tile    make signoff       +29.3      0         +10.9   0         0      3,869.2     r015_clean_rebuild.rst
r015   4fc99bf   mesh    make signoff       +72.2      0         +14.1   0         0      1,848.7     r015_clean_rebuild.rst
r016   a237eaa   model   parity oracle                                                                r016_parity_oracle.rst
r017   f18b6a0   tile    make signoff       +29.3      0         +10.9   0         0      3,869.2     r017_clean_signoff.rst
r017   f18b6a0   mesh    make signoff       +72.2      0         +14.1   0         0      1,848.7     r017_clean_signoff.rst
r018   a9f84c0   tile    make signoff       +29.3      0         +10.9   0         0      3,869.2     r018_new_machine.rst
r018   a9f84c0   mesh    make signoff       +72.2      0         +14.1   0         0      1,848.7     r018_new_machine.rst
r019   4b26f7d   mesh    sign-off, grid     +76.6      0         +14.1   0         0      1,909.5     r019_top_grid.rst
r020   64f4f21   tile    make signoff       +29.3      0         +10.9   0         0      3,869.2     r020_clean_signoff.rst
r020   64f4f21   mesh    make signoff       +76.6      0         +14.1   0         0      1,909.5     r020_clean_signoff.rst
r021   696f3a3   model   flagged windows                                                              r021_flagged_windows.rst
r022   9385412   mesh    bench, mutants                                                               r022_bench_mutants.rst
r023   dbb406b   tile    hold by class      +27.6      0         +11.9             0      4,483.2     r023_hold_classes.rst
r023   dbb406b   mesh    hold by class      +113.0     0         +14.5             0      1,850.3     r023_hold_classes.rst
r024   0667aa0   tile    GDS, ROWS 6        +2.2       0         +6.1    0         0      4,536.7     r024_layouts_rows6.rst
r024   0667aa0   mesh    GDS, ROWS 6        +49.9      0         +14.5   0         0      2,156.8     r024_layouts_rows6.rst
r025   dbb406b   tile    sign-off           +27.6      0         +11.9   0         0      4,483.2     r025_signoff_rows6.rst
r025   dbb406b   mesh    sign-off           +113.0     0         +14.5   0         0      1,850.3     r025_signoff_rows6.rst
r026   02a5c56   tile    make signoff       +27.6      0         +11.9   0         0      4,483.2     r026_clean_signoff.rst
r026   02a5c56   mesh    make signoff       +113.0     0         +14.5   0         0      1,852.2     r026_clean_signoff.rst
r027   014b847   tile    make signoff       +27.6      0         +11.9   0         0      4,483.2     r027_release_rehearsal.rst
r027   014b847   mesh    make signoff       +113.0     0         +14.5   0         0      1,852.2     r027_release_rehearsal.rst
r028   519f45d   mesh    RTL latency                                                                  r028_latency_budget_end.rst
r029   c7c1371   tile    release 1.0        +27.6      0         +11.9   0         0      4,483.2     r029_release_1_0.rst
r029   c7c1371   mesh    release 1.0        +113.0     0         +14.5   0         0      1,852.2     r029_release_1_0.rst
r030   ef3070e   model   growth rule                                                                  r030_growth_rule.rst
r031   36a005b   mesh    bench, mutants                                                               r031_bench_mutants.rst
r032   9721746   tile    sign-off           +39.1      0         +11.6   0         0      4,668.0     r032_layouts_1_1.rst
r032   f378c50   mesh    sign-off, partial  +77.3      0         +14.8             0      2,003.9     r032_layouts_1_1.rst
r032   b5a7f78   mesh    sign-off           +68.5      0         +14.9   0         0      2,044.6     r032_layouts_1_1.rst
r033   345bcf9   tile    release 1.1        +39.1      0         +11.6   0         0      4,668.0     r033_release_1_1.rst
r033   345bcf9   mesh    release 1.1        +68.5      0         +14.9   0         0      2,044.6     r033_release_1_1.rst
r034   5dcd902   mesh    tree design 1                                                                r034_top_tree_from_h.rst
r035   5dcd902   mesh    tree design 2                                                                r035_top_tree_strip_tap.rst
r036   5dcd902   mesh    tree design 3                                                                r036_top_tree_gate_leaves.rst
r037   5dcd902   mesh    tree design 4                                                                r037_top_tree_strip_cells.rst
r038   5dcd902   mesh    tree design 5      +113.9     0         +14.6                                  r038_top_tree_centre_tap.rst
r039   ed518b5   mesh    sign-off, partial  +108.4     0         +10.5                                  r039_top_tree_split_leaves.rst
r040   27b8dad   mesh    sign-off           +111.2     0         +13.6                    2,157.3     r040_top_tree_takers.rst
r041   76c39ba   mesh    sign-off           +82.0      0         +8.2    364       0      2,149.3     r041_top_tree_spine_tap.rst
r042   6f021eb   tile    release 1.2        +39.1      0         +11.6   0         0      4,668.0     r042_release_1_2.rst
r042   6f021eb   mesh    release 1.2        +82.0      0         +8.2    364       0      2,149.3     r042_release_1_2.rst
r043   6f021eb   both    timing trace                                                                 r043_timing_trace.rst
r044   d6fb4a1   tile    sign-off, trials   +39.0      0         +7.0    0         0      4,645.5     r044_hold_repair.rst
r045   fb4c5f6   tile    sign-off           +39.0      0         +7.0    0         0      4,645.5     r045_layouts_1_3.rst
r045   fb4c5f6   mesh    sign-off           +116.6     0         +8.5    3         0      2,109.8     r045_layouts_1_3.rst
r046   e223f38   tile    release 1.3        +39.0      0         +7.0    0         0      4,645.5     r046_release_1_3.rst
r046   e223f38   mesh    release 1.3        +116.6     0         +8.5    3         0      2,109.8     r046_release_1_3.rst
r047   6fb3bc6   model   growth rounds                                                                r047_growth_rounds.rst
r047   6fb3bc6   tile    make signoff       +42.9      0         +8.2    0         0      4,695.6     r047_growth_rounds.rst
r047   6fb3bc6   mesh    make signoff       +93.2      0         +8.8              0      2,070.8     r047_growth_rounds.rst
r048   53259d0   tile    sign-off           +36.1      0         +6.7    0         0      4,676.9     r048_tile_chains.rst
r048   53259d0   mesh    sign-off           +114.9     0         +7.6              0      2,070.3     r048_tile_chains.rst
r048   e701e3d   model   pace study                                                                   r048_tile_chains.rst
r048   76dbe60   tile    make signoff       +36.1      0         +6.7    0         0      4,676.9     r048_tile_chains.rst
r048   76dbe60   mesh    make signoff       +114.9     0         +7.6              0      2,070.3     r048_tile_chains.rst
r049   7edcfbd   model   flag study, tests                                                            r049_union_find_pace.rst
r049   7edcfbd   tile    ECO round          +2.5       0         +8.4    0         0      5,310.5     r049_union_find_pace.rst
r049   7edcfbd   mesh    tree (stopped)                                                               r049_union_find_pace.rst
r049   dc4da99   mesh    final              +112.0     0         +7.7              0      2,058.7     r049_union_find_pace.rst
r049   5bb9473   tile    sign-off           +34.3      0         +7.8    0         0      5,310.5     r049_union_find_pace.rst
r049   5bb9473   mesh    sign-off           +113.7     0         +7.5              0      2,058.7     r049_union_find_pace.rst
r050   4f9bc11   mesh    sign-off           +113.7     0         +7.5              0      2,058.7     r050_clean_signoff.rst
r050   a62fc19   both    bench timing                                                                 r050_clean_signoff.rst
r050   a62fc19   tile    make signoff       +34.3      0         +7.8    0         0      5,310.5     r050_clean_signoff.rst
r050   a62fc19   mesh    make signoff       +113.7     0         +7.5              0      2,058.7     r050_clean_signoff.rst
=====  ========  ======  =================  =========  ========  ======  ========  =====  ==========  ======================================
