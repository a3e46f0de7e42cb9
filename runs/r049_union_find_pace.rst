.. ===========================================================================
.. r049_union_find_pace.rst
.. Union-find's pace, the third record and the deferral
.. ===========================================================================

=========================================================
r049 Union-find's pace, the third record and the deferral
=========================================================

Run r048 showed that one growth round a step corrects the cases of design
review section 9 given time, but that the chain of 12 from a boundary then
needs 34,981 cycles against the budget of 18,400, because a quiet step spent
42 of its 59 cycles on the ``MOVE`` of a layer. This record gives the change
that makes room for union-find's pace, the deferral that the window's open
top needed besides, the layouts and sign-off runs of both levels, and what
failed on the way.

Transfers
---------

Each element holds a third record, P. ``MOVE`` rotates P into W in one cycle
and then writes the leaving layer from P to its SRAM while it reads the next
layer into P from the other SRAM, both in the background of the step's
rounds (specification, section 5.1). The two layers always differ in parity,
so each tile drives its two SRAMs with separate addresses and write enables.
A quiet step falls from 59 to 21 cycles, which ``MOVE_CYCLES`` now is, and
a quiet sweep at d = 25 from about 1,345 to 498 cycles. Every step issues
one growth round, and the growth rounds and the joined mark are removed.

Deferral
--------

With the pace alone, the review's three cases and the chain of 12 were
corrected in the model, but two-event chains near the window's top were
not. A chain of ten on column 5 in round 20, from qubit (10, 3), has one
event three edges from the north boundary and both four edges below the
top; the first closes on the boundary, the second on the top, and the next
window pairs the second with the south boundary. 15 of a sample of 720 of
the 5,040 two-event chains failed so, all in rounds 15 to 22.

Four rules were tried in scratch copies of the model, outside the tree,
on that sample and on 50 streams of ten windows at 0.5% and 1%:

==========================================================  ==============  =================
rule                                                        sample of 720   streams failed,
                                                            failed          0.5% and 1%
==========================================================  ==============  =================
no deferral                                                 15              0 and 0
defer every cluster with an upper-layer event, upper        0               6 and 23
identifiers ranked below the boundary's value
rank the upper identifiers only, no deferral                0               7 at 0.5%
defer every cluster with an upper-layer event, identifiers  0               3 and 22
as before
defer a cluster that reaches the top edge or the lateral    0               0 and 0
boundary in an upper layer (kept)
==========================================================  ==============  =================

Deferring every cluster with an upper-layer event moves half of each
window's events into layer 0 of the next, where they pair as a flat problem,
and ranking the upper identifiers below the boundary keeps a cluster from
closing on it. The rule kept gives the boundary 1 in layers 12 to 23 and 2
below them and the top edge 0, and defers every cluster whose root ends at 0
or 1 (specification, sections 2.4 and 5.6). The first two rules were also
the subject of the review's rows 10.1 and 10.2 (design review, section 10).

Model figures
-------------

The model tests hold every two-event chain on column 5 of length 1 to 12 in
every layer (5,040 streams, none failed, the longest window 12,018 cycles
and 24 sweeps), the three misses of design review section 9 and the boundary
chains of every length and distance in rounds 0, 11, 12 and 23. The cases of
the review decode as below.

===============================================  ======  ======  =====================
case, d = 25                                     sweeps  cycles  outcome
===============================================  ======  ======  =====================
interior chain of 12 in round 0                  16      8,028   corrected in window 1
chain of 8 and a measurement error, round 20     10      5,002   corrected in window 2
data error and 11 measurement errors in time     16      7,977   corrected in window 1
chain of 12 from the north boundary, round 0     26      13,018  corrected in window 1
===============================================  ======  ======  =====================

The flag study (``model/flag_study.py --windows 200 --streams 100
--stream-length 10 --rule deferral 1.1 --workers 4``, seed 21) gave the
figures below, both rules with the new transfers. No fresh window was
flagged at 0.1% to 2% under either rule.

=====================================  ============  ============
figure                                 deferral      1.1
=====================================  ============  ============
streams failed, 0.1% to 1%             0             0
streams failed, 2%                     50            42
longest stream window at 1%            7,254         7,213
mean sweeps of a fresh window at 1%    5.87          5.87
=====================================  ============  ============

Layouts
-------

The tile synthesized to 33,219 cells, 5,576 of them registers, and
4,432.2 um2, against 30,582, 4,456 and 3,958.0 um2 before. In the outline
that the die goal holds it starts at 65.5%, and the floorplan check fails
its utilization item against the 58% of the requirements; that item and the
top's flat start of 56.9% stand in the pending list. The tile routed at
78.9% with its cells and taps, no overflow and no router DRC violation, and
the flow read +2.5 ps of setup at SS and +8.4 ps of hold at FF.

The top stopped at its tree stage::

  Error: cts.tcl, 667 SRAM pair 0,1 leads the tile registers by 1.9 ps, less than 30.0 ps

The tile's tree is 216.7 ps from its view where it was 203.9 ps, so the
southern SRAM pairs led by 69 to 70 ps on the estimate, over the 64 ps
window, and the delay cell that the balance inserts overshot. Even its
smallest size left 20.4 ps. The last delay cell of an SRAM pair is now sized
toward the window's middle, and where that still leaves the pair under
30 ps the cell is removed and the pair's branch cell sized down. The pairs
then led by 34.2 to 58.8 ps, and the top routed with 0 router DRC
violations, +112.0 ps of setup at SS and +7.7 ps of hold at FF on extracted
wires, with 13,644 cells and 2,058.7 um2.

Sign-off
--------

The tile's first whole run passed 27 checks and failed its record check
alone, on the figures recorded for r048::

  FAIL  record       11 of 18 items passed
  bench_latency_cycles 6815, recorded as 15515 (within 310)
  cell_area_um2 5310.5, recorded as 4676.9 (within 93.5)
  power_mw 3.5583, recorded as 2.3334 (within 0.0467)

Its figures: setup +34.3 ps, hold +7.8 ps, 3.558 mW at TT in the power
window, drop 0.204% on VDD and 0.208% on VSS, mutants 30 of 30 over all
modules and 18 of 20 in control. The power rises with the 1,120 flops and
because the decode that sets the power window ends sooner (3,324 ns
against 6,549). The bench's RTL runs took 93 s.

The two control survivors were the comparison of O's root with the
boundary's value stuck at 0 and the odd bit of the record that a rotation
brings into W stuck at 0. The bench case ``deferred`` was written for the
first: two wrong measurements of the south boundary site (21, 6) at d = 23
in rounds 11 and 12, whose layer-11 cluster closes on the boundary before
the deferred root reaches it over its time edge. With the comparison stuck
at 0 in every element the case fails (``window 8 frame beat 0: got
0000000000055700, expected 0000000000045700``). No test was written for the
second: the burst of ``PARITY`` rounds at the start of every step sets the
odd bit again from the parent before ``GROW`` reads it, and a change that
the burst reports can only lengthen a sweep that other changes already
extend, by reasoning not checked by a run.

The project's own checks on these layouts: both scan shift runs, the
four-state run, the feed points of both levels and the latency check
(19,137 cycles) passed.

The tile's second whole run, on commit f6e9096 with the figures recorded,
ended ``SIGNOFF PASS ufd_tile: 28 passed``, with the same figures. Its drop
with the east column's feed points passed (0.213% on VDD, 0.200% on VSS).
The top's first run gave setup +113.7 ps at SS, hold +7.5 ps at FF,
80.34 mW at TT in the power window, a drop of 0.661% on VDD and 1.006% on
VSS, and its mutant draw at 23 of 30 over all modules and 16 of 20 in
control; it failed the record check on r048's figures and the levels check
on the tile's first run. The top's second run had not finished when this
record was written, so the top has no verdict on the recorded figures.

``make checks-sta``, on the tile's second run and the top's first, passed
flat timing, the clock insertion (463.8 ps against 600 ps at SS), the SLVT
share (10.54%) and the combined drop at 1.25 times peak (1.081% on VDD,
1.439% on VSS, against 3%), and failed the utilization check on the two
starts (65.50% and 56.91%), which stand in the pending list. ``.ci/run`` on
a clean clone of commit 5bb9473 exited 0 in 55.8 minutes. No clean-clone
``make signoff`` was run.
