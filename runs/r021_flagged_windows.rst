.. ===========================================================================
.. r021_flagged_windows.rst
.. Flagged windows of the model at d = 25
.. ===========================================================================

===========================================
r021 Flagged windows of the model at d = 25
===========================================

At six rows the reference model decodes d = 25 by default, with a sweep
budget of 18,400 cycles. This run counts the windows that it flags at five
error rates and tries five changes of the window schedule that stay inside
the sequencer, in the order and number of the tile commands that it issues.
Each rate has 500 fresh windows with data errors and measurement errors,
each at the rate and independent. Every window is drawn from a seed fixed by
the run seed, the rate and the window's index, so every schedule decodes the
same windows. The figures are the output of the command below (``make
flag-study``), which took 10.5 minutes on 4 processes.

::

   python3 model/flag_study.py --windows 500 --seed 21 --workers 4 --list \
       --variant default settle alternate parity-first parity-first-alternate parity-first-settle

A frame clears the syndrome when the data errors, with its corrections
applied, leave exactly the defects that the carry hands to the next window
and the measurement errors of round 23. Every converged window of every
schedule cleared it.

Specified schedule
------------------

The specified schedule gave the figures below.

=====  ===========  ===========  ===========  ===========  =================
rate   flagged      mean sweeps  most sweeps  most cycles  flagged frames
                                                           that clear
=====  ===========  ===========  ===========  ===========  =================
0.1%   2 (0.4%)     3.13         14           18,402       0 of 2
0.3%   9 (1.8%)     4.84         14           18,448       6 of 9
0.5%   25 (5.0%)    6.69         14           18,457       14 of 25
1%     55 (11.0%)   10.18        14           18,458       27 of 55
2%     46 (9.2%)    10.74        14           18,448       23 of 46
=====  ===========  ===========  ===========  ===========  =================

Only 70 of the 137 flagged frames clear the syndrome, so a flagged frame is
not usable as it stands. The model's own check of the final forest (every
tree even or at a boundary) passed in 132 of them, but the committed
corrections are the peeling of a forest that was still changing. With the
budget raised to 60,000 cycles (``--variant default parity-first --rates
0.005 0.01 0.02 --budget 60000``) every window at 0.5%, 1% and 2%
converged, after at most 27, 23 and 19 sweeps and 33,890 cycles. A flagged
window is therefore a long decode and not one that never settles.

Cause
-----

Window 58 at 0.1% shows the cause in its simplest form (``--trace 0.001
58``). It has 29 defects, and after sweep 2 no cluster is odd by exact
parity, the cluster parity of record r016. The specified schedule still
runs out of its budget after 14 sweeps, and the grown vertices rise from 29
to 491. Parts of the trace are listed below.

=====  =============  ========  ============  =========  ======
sweep  roots changed  odd bits  odd vertices  odd roots  grown
                      set       (exact)
=====  =============  ========  ============  =========  ======
1      13             3         3             3          29
2      16             12        0             2          29
3      10             12        0             1          39
4      30             38        0             2          39
5      36             38        0             1          65
12     176            468       0             2          319
13     466            468       0             1          491
14     221            684       0             1          491
=====  =============  ========  ============  =========  ======

The trace also lists each root whose subtree parity is odd, with the
defects of its own tree and the least vertex of its cluster by fully grown
edges (layer, row, column). Some of its lines are quoted below.

::

   odd roots (layer, row, column), defects of their tree, least vertex of their cluster
       1  (6, 15, 9) 1 in tree, cluster (6, 15, 9); (7, 16, 10) 1 in tree, cluster (7, 16, 10);
          (23, 5, 6) 1 in tree, cluster (23, 5, 6)
       2  (5, 15, 9) 2 in tree, cluster (5, 15, 9); (6, 14, 9) 0 in tree, cluster (5, 15, 9)
       3  (5, 15, 9) 2 in tree, cluster (5, 15, 9)
       4  (4, 15, 9) 2 in tree, cluster (4, 15, 9); (5, 14, 9) 0 in tree, cluster (4, 15, 9)
      12  (0, 15, 9) 6 in tree, cluster (0, 15, 9); (1, 14, 9) 0 in tree, cluster (0, 15, 9)

The two defects at (6, 15, 9) and (7, 16, 10) join one cluster in sweep 2.
Root identifiers rise with the layer, so when the cluster grows one layer
down, the new vertex at its bottom has the least identifier and becomes the
root. Parent links are re-pointed as that identifier spreads, but the
subtree parity bits of the re-pointed vertices still describe the old links
until PARITY rounds over the right pair of layers recompute them. After
sweep 2 the tree of the new root (5, 15, 9) holds both defects and the old
root (6, 14, 9) holds none, yet both report an odd subtree. The old root is
passed over in that sweep because the new identifier enters layer 6 over a
time edge while that layer is held as O, and in-layer links are compared
only in W.

The subtree parity of the layers above reaches a root at the bottom of its
cluster in a downward sweep, and each step issues GROW before its PARITY
rounds. The odd bit of the root therefore spreads through its tree, and its
layer grows once more before the even parity arrives, which adds the next
layer below and the next root. The root moved down one layer every two
sweeps, from layer 5 after sweep 2 to layer 0 after sweep 12. The cluster
grew sideways on the same odd bits and had taken in four more defects by
sweep 11. With parity-first (below) the same window converges after 6
sweeps and 8,136 cycles.

At 1% the same happens in larger clusters. In window 0 (``--trace 0.01
0``) no cluster is odd after sweep 2 and no odd bit is set after sweep 9,
but 7 vertices change their root in sweep 10, one root reports an odd
subtree, its odd bit reaches 291 vertices in sweep 11, and growth in sweeps
12 and 13 takes the grown vertices from 765 to 1,014 before the budget runs
out.

Schedule variants
-----------------

Each variant is an option of the model (``Schedule`` in
``model/ufd_model.py``) that is off by default, and the case files are
unchanged with it off. The variants are listed below.

======================  =====================================================
variant                 change to the sequencer
======================  =====================================================
settle                  after a sweep with GROW, sweeps without GROW run
                        until one of them changes nothing
alternate               GROW only in every other sweep, starting with the
                        first, so the sweep back settles roots and parity
parity-first            every step issues a PARITY phase after the transfer
                        and before GROW
parity-first-alternate  both changes
parity-first-settle     both changes
======================  =====================================================

Only a sweep that issued GROW and changed nothing converges a window. The
budget is counted as before, and a step without GROW is one cycle shorter.
The decode can pass its budget by one step and one sweep end, 42 + 1 + 53 +
101 + 1 + 4 = 202 cycles at d = 25, so every decode of the specified,
settle and alternate schedules ends by cycle 18,602. The extra PARITY phase
adds at least ``QUIET_LAG`` = 5 cycles to every step and up to ``cap_parity``
= 101 cycles to the longest step, so with parity-first the bound is 18,703.
No decode passed its bound. The table below gives every schedule at every
rate.

======================  =====  ============  ======  ======  ======  ===========
schedule                rate   flagged       mean    most    most    flagged
                                             sweeps  sweeps  cycles  frames
                                                                     that clear
======================  =====  ============  ======  ======  ======  ===========
specified               0.1%   2 (0.4%)      3.13    14      18,402  0 of 2
specified               0.3%   9 (1.8%)      4.84    14      18,448  6 of 9
specified               0.5%   25 (5.0%)     6.69    14      18,457  14 of 25
specified               1%     55 (11.0%)    10.18   14      18,458  27 of 55
specified               2%     46 (9.2%)     10.74   14      18,448  23 of 46
settle                  0.1%   0             4.89    10      12,118
settle                  0.3%   0             7.04    14      17,003
settle                  0.5%   4 (0.8%)      8.62    15      18,450  4 of 4
settle                  1%     63 (12.6%)    11.20   15      18,454  41 of 63
settle                  2%     460 (92.0%)   13.89   14      18,468  77 of 460
alternate               0.1%   0             4.70    9       10,925
alternate               0.3%   0             5.90    13      15,930
alternate               0.5%   0             6.84    13      15,899
alternate               1%     18 (3.6%)     8.94    14      18,457  11 of 18
alternate               2%     157 (31.4%)   12.45   14      18,486  82 of 157
parity-first            0.1%   0             3.04    11      14,941
parity-first            0.3%   2 (0.4%)      4.27    13      18,451  1 of 2
parity-first            0.5%   3 (0.6%)      5.39    13      18,421  0 of 3
parity-first            1%     23 (4.6%)     8.22    13      18,469  8 of 23
parity-first            2%     52 (10.4%)    10.01   12      18,458  29 of 52
parity-first-alternate  0.1%   0             4.70    9       12,004
parity-first-alternate  0.3%   0             5.84    11      14,775
parity-first-alternate  0.5%   0             6.69    13      17,458
parity-first-alternate  1%     9 (1.8%)      8.24    13      18,446  3 of 9
parity-first-alternate  2%     161 (32.2%)   11.36   13      18,469  74 of 161
parity-first-settle     0.1%   0             4.88    10      13,317
parity-first-settle     0.3%   2 (0.4%)      7.01    13      18,442  2 of 2
parity-first-settle     0.5%   22 (4.4%)     8.56    13      18,458  20 of 22
parity-first-settle     1%     147 (29.4%)   10.89   13      18,458  102 of 147
parity-first-settle     2%     474 (94.8%)   12.95   13      18,469  53 of 474
======================  =====  ============  ======  ======  ======  ===========

No variant removes the flagged windows at 1%. The schedules that hold back
growth (alternate and its parity-first form) remove them at 0.5% and below
in these windows, because the sweep without GROW finishes the flood and the
parity that the growing sweep started. They issue GROW in every other sweep
only, so a window that needs many growth steps needs more sweeps. At 2% they
flag about a third of the windows, and at 0.1% the mean sweep count rises
from 3.13 to 4.70. Settling until a sweep is quiet costs still more sweeps
and is worse at 1% and 2%. Parity-first lets GROW read odd bits refreshed
from the layer just left, which lowers the flagged share at 1% and below
(5.0% to 0.6% at 0.5%, 11.0% to 4.6% at 1%) and leaves it about level at 2%
(9.2% and 10.4%), but it lengthens every step and adds 101 cycles to the
overrun row of the latency table.

Not run
-------

- The logical error rate was not measured for any schedule.
- Every window was decoded fresh, so the carry between windows and streams
  of windows were not exercised. Only d = 25 and the five rates above were
  run.
- The variants exist in the model alone. The RTL is unchanged, and no bench
  or sign-off run used them.
- Changes of the element, such as the root that a new vertex offers, lie
  outside the sequencer and were not part of this run.
- At 0.1% the specified schedule flagged 2 of 500 windows, so its share there
  is known only roughly.
