.. ===========================================================================
.. r048_tile_chains.rst
.. Tile chains closed on reset flops, layouts, sign-off and the pace study
.. ===========================================================================

============================================================================
r048 Tile chains closed on reset flops, layouts, sign-off and the pace study
============================================================================

Run r047 left three items: the four-state run found the tile's scan
outputs unknown after reset, the recorded figures had not been checked by a
run, and the lost reset of the joined mark survived the mutant draw. This
record gives the change of the tile's scan stitch, the layouts and sign-off
runs of both levels that followed, the reasoning on the survivor, and a
model study of the cases that design review section 9 lists as missed.

Tile chains
-----------

Each tile chain ends on a negative-level lockup latch, which drives the
scan output. The stitch cut the chains by location, so a chain could end on
a flop without a reset, and the latch then passed an unknown value after
every reset. The stitch now closes each chain on the flop with a reset of
its band that lies nearest its ``scan_out`` port (commit 40d9640), as the
top's stitch does. All 16 tails lay within 1.5 um of their ports.

The first layout with that stitch still failed the four-state run on
``scan_out[0]`` of every tile: the regrouping by clock leaf after the tree
had moved the chosen flop into its leaf's group, and chain 0 ended again on
``o_grow[1]``, which has no reset. The regrouping now keeps the chain's last
flop last and puts that flop's leaf group just before it (commit 53259d0).
The chains then crossed between leaves 888 times, against 2,520 before the
regrouping.

The new chains also stopped the tile's flow at global routing. Routing the
die anew after the repair on global routes ended with one track of overflow
on M4, against the derated capacity, on a die at 41% usage, where the
first route had none; a larger round limit ended the same way. The repair
now runs inside an incremental session of the router, which updates only
the nets that it touched, and the router's report after it reads no
overflow (commit 40d9640).

=====================================  ==================  ==================
figure, flow's own                     first stitch        53259d0
=====================================  ==================  ==================
global route overflow                  1, then 0           0
setup at SS, final                     +2.2 ps             +4.7 ps
hold at FF, final                      +6.3 ps             +6.9 ps
router DRC violations                  0                   0
cell area                              4,682.4 um2         4,676.9 um2
scan outputs known after reset         15 of 16            16 of 16
=====================================  ==================  ==================

Sign-off in the working build
-----------------------------

Both levels were laid out from commit 53259d0 in the working build and the
sign-off command ran at both, one level at a time. The project's own
checks ran on the same layouts.

========================================  ================================================
run                                       result
========================================  ================================================
tile, sign-off command                    SIGNOFF PASS, 28 checks passed; setup +36.1 ps,
                                          hold +6.7 ps, 2.333 mW, drop 0.161%
tile, east column's feed points           the IR check passed (0.150% VDD, 0.164% VSS)
top, sign-off command                     SIGNOFF FAIL, 28 checks passed, failed: record,
                                          open: mutants; setup +114.9 ps, hold +7.6 ps,
                                          69.10 mW, drop 0.954%
top, record                               wire length 456,211 um against 474,290 recorded
                                          (3.8% below, 2% allowed)
four-state run                            PASS, every tile scan output known after each
                                          reset
scan shift, tile and top                  PASS
latency check                             PASS, 19,195 cycles against 19,200
flat timing, clock insertion, SLVT        PASS
share, utilization
combined drop                             PASS, 0.958% VDD and 1.327% VSS at 1.25 x
========================================  ================================================

The top's RTL and flow are unchanged, but its layout follows the tile's
views, and its wires came out 3.8% shorter. ``scripts/record_figures.py``
then wrote the figures of both runs into runs/signoff.csv (commit 76dbe60).
The tile's run had passed its record check against r047's figures.

The combined drop was first run while the top's sign-off run was emptying
its folder, and failed on the missing voltage file; it passed once the
run had ended.

The joined mark's lost reset
----------------------------

The mutant draw holds the lost reset of the joined mark in one element.
In a core reset the mark only holds back the growth count of W, whose
clock enable is on during the reset, and the count is read only by
``GROW`` and ``ROOT``. Every decode starts with two ``LOAD`` commands, each
ending in a swap that clears the mark and replaces the W record, count
and all, before the first ``GROW`` or ``ROOT`` (specification, sections 5.1
and 5.2). No test at the ports can therefore tell the mutant apart, and
none was written. The draw stays at 22 of 30.

Pace of growth
--------------

``make pace-study`` (``model/pace_study.py``) decoded the three cases of
design review section 9 and the chain of 12 from the north boundary in
column 11 and round 0, as the model tests draw it, at d = 25, each as a
fresh window followed by an empty one, under the growth rounds and under
one growth round a step, at the reset budget of 18,400 and at a budget of
200,000 that no decode reaches. The figures are those of the first window,
and the outcome that of the stream.

=======================================================  ======  =======  ======  ======  =======  ========
case                                                     rule    budget   sweeps  cycles  flagged  outcome
=======================================================  ======  =======  ======  ======  =======  ========
interior chain of 12 in round 0                          rounds  18,400   10      13,792  no       logical
interior chain of 12 in round 0                          rounds  200,000  10      13,792  no       logical
interior chain of 12 in round 0                          1.1     18,400   13      18,426  yes      unclosed
interior chain of 12 in round 0                          1.1     200,000  16      21,505  no       closed
chain of 8 and a measurement error near the window top   rounds  18,400   9       12,360  no       logical
chain of 8 and a measurement error near the window top   rounds  200,000  9       12,360  no       logical
chain of 8 and a measurement error near the window top   1.1     18,400   10      13,426  no       closed
chain of 8 and a measurement error near the window top   1.1     200,000  10      13,426  no       closed
data error and 11 measurement errors in time             rounds  18,400   11      18,411  yes      closed
data error and 11 measurement errors in time             rounds  200,000  12      18,474  no       closed
data error and 11 measurement errors in time             1.1     18,400   13      18,456  yes      unclosed
data error and 11 measurement errors in time             1.1     200,000  16      21,617  no       closed
chain of 12 from the north boundary in round 0           rounds  18,400   12      16,864  no       closed
chain of 12 from the north boundary in round 0           rounds  200,000  12      16,864  no       closed
chain of 12 from the north boundary in round 0           1.1     18,400   13      18,404  yes      unclosed
chain of 12 from the north boundary in round 0           1.1     200,000  26      34,981  no       closed
=======================================================  ======  =======  ======  ======  =======  ========

At union-find's pace every case is corrected once the budget allows, but
three of the four need 21,505 to 34,981 cycles. The growth rounds bring the
chain within the budget and pair the interior chain of 12 and the chain of
8 wrongly at any budget. The design review, section 9, draws the
conclusion.

Clean rebuild and CI
--------------------

``make signoff`` ran on a clean clone of commit 76dbe60 with a build folder
that started empty, and exited 0 in 7,961 s, part of it beside the CI run
below. Both levels came out with the figures of the working build.

========================================  ================================================
run                                       result
========================================  ================================================
tile, sign-off command                    SIGNOFF PASS, 28 checks passed, record among
                                          them; setup +36.1 ps, hold +6.7 ps, 2.333 mW,
                                          wire length 207,405 um
tile, east column's feed points           the IR check passed, 1,810 s
top, sign-off command                     SIGNOFF OPEN, 29 checks passed, record among
                                          them, open: mutants (22 of 30); setup
                                          +114.9 ps, hold +7.6 ps, 69.10 mW, wire length
                                          456,211 um, RTL simulation of the bench 110.0 s
feed points, flat timing, clock           PASS
insertion (459.2 ps at SS), combined
drop, scan shift of both levels,
four-state run, latency check
========================================  ================================================

``.ci/run`` ran on another clean clone of the same commit, with an empty
home folder and a path of /usr/local/bin, /usr/bin and /bin, and exited 0
in 2,768 s: the model tests passed 99 with the 3 strict expected failures,
and the bench's mutant draw stayed open at 22 of 30.
