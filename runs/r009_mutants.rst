.. ===========================================================================
.. r009_mutants.rst
.. First mutant run of the mesh bench
.. ===========================================================================

================================
r009 First mutant run
================================

The sign-off command drew mutants over the mesh RTL of commit 53ef831 and ran
the twelve bench runs against each (26.5 minutes on four cores). The control
draw passed with 16 of 20 caught (bar 70%). The draw over all modules caught
24 of 30 (80%, bar 85%), with two more proved equivalent. The survivors of
the draw over all modules are listed below.

======  ======================================================  ===========================================
number  change                                                  why no run sees it
======  ======================================================  ===========================================
14      ``o_parent`` bit 1 in the shift of element              the element is mesh column 14, never active
        ``u_tile_r0_c1.g_row[2].g_col[1]``                      at d <= 21
16      ``key_north[4]`` of ``u_tile_r3_c1.g_row[1].g_col[2]``  mesh column 13, never active
17      ``w_parent[1]`` of ``u_tile_r0_c1.g_row[1].g_col[0]``   mesh column 15, never active
22      ``w_grow[1]`` of ``u_tile_r1_c1.g_row[1].g_col[0]``     mesh column 15, never active
23      ``draining`` stuck at 1 in ``u_tile_r1_c1.u_ctrl``      drives ``cor_data`` outside ``cor_valid``,
                                                                which the packer ignores
27      ``o_parent[2]`` of ``u_tile_r3_c1.g_row[4].g_col[3]``   mesh column 12, never active
======  ======================================================  ===========================================

At five rows the largest patch is 20 rows by 11 columns, so the five outer
columns of the east tiles (mesh columns 11 to 15, 100 of the 320 elements)
never hold an active site, and no test can reach a mutant inside them. This
is listed as a weakness of the sizing. Survivor 23 changes only a tile
output that the top does not read while it is not valid. The control draw's
survivors include a mutant that drops the reset of the syndrome history,
which the 24 rounds of every window overwrite before expansion, and one that
changes when the ring domain copies the status set, which the bench's status
reads do not time closely.
