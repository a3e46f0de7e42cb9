.. ===========================================================================
.. r050_clean_signoff.rst
.. The top's verdict on the recorded figures, exact decode times, clean rebuild
.. ===========================================================================

============================================================================
r050 The top's verdict on the recorded figures, exact decode times, rebuild
============================================================================

Run r049 signed off the tile on the layouts of the third record and left the
top without a verdict on its recorded figures, and no ``make signoff`` had
run on a clean clone of those layouts. This record gives the top's second
sign-off run, a bench check that the tile's one surviving control mutant
led to, and the clean rebuild of both levels with the sign-off command and
the project's own checks.

The top's second run
--------------------

The top's second whole run of the sign-off command ran in the working
build on commit 4f9bc11, with the layouts of r049 (built from the files of
dc4da99) and the figures of r049's first runs recorded. It ended::

  OPEN  mutants      1 of 2 items passed, 2617 s
          fail all: 76.667 % (at least 85), 23 of 30 caught (1 others proved equivalent)
  PASS  levels       1 of 1 items passed, 0 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF OPEN ufd_mesh (not signed off): 29 passed; open: mutants; not applicable: frozen, antenna, rebuilt, faults

Its figures equal those of the first run: setup +113.7 ps at SS, hold
+7.5 ps at FF, 80.34 mW at TT in the power window, 19,618 timed endpoints,
the RTL runs of the bench 89 s. The mutant draw over all modules caught 23
of 30 and the control draw 16 of 20, with the survivors of r049, whose
reasons stand in the pending list.

Exact decode times
------------------

The tile's control draw of r049 left one survivor: the odd bit of the
record that a rotation brings into W, held at 0 in element (1, 3)::

  91,control,survived,,"rtl/ufd_pe.sv:401: g_row[1].g_col[3].u_pe.transfer_record[0]
  stuck at 0 in 'transfer ? transfer_record[REC_ODD] : w_odd_next', ..."

r049 had argued by reasoning that the step's burst of ``PARITY`` rounds masks
it. A probe checked that: the bench ran every one of its 13 runs on a
scratch copy of the RTL with this change in element (1, 3) of every tile,
and on an unchanged copy, with each frame's cycle printed. Every run passed
on both, but the frames came later on the changed copy, by 1 cycle in
window 0 of ``budget`` and by 22, 3, 4, 4 and 1 cycles in five windows of
``chains`` and ``low_weight``. The wrong odd bit sends a wave of wrong
parity down the element's subtree, one level a round, and the phase that
follows runs longer. The reasoning of r049 was wrong: the change shows at the
ports, as time.

The bench had no check of a decode's time below the latency limit. Against
the reference model, each frame that meets a ready sink, of a window whose
last syndrome beat came after the frame before had left, arrived exactly
572 cycles plus the model's count of the window's sweep cycles after that
beat, in every such window of every run. The 572 cycles are the fixed rows
of specification section 6.3: 3 for the round buffer and window start, 481
for ``CLEAR`` and the expansion, 63 for the three ``LOAD`` commands and 25
for the drain and the frame. Commit a62fc19 makes this a check:

- The case files' stats word carries the model's count of sweep cycles in
  bits [47:32] (``make cases``, which rewrote all 18 case files with no
  other change).
- The bench times each such frame to the cycle and reports an error when
  it differs. Of the 96 frames of the 13 runs, 70 are timed; the others
  met a stalled sink (``backpressure``, ``random``, the held beat of
  ``core_reset``) or a decode that waited for the window before.
- On the unchanged RTL every run passes. On the changed copy ``budget``
  and ``chains,chains,low_weight`` fail::

    ERROR at 5172.500 ns: window 0: frame 3585 cycles after its last round, expected 3584 (3012 of sweeps)
    ERROR at 46186.250 ns: window 6: frame 13679 cycles after its last round, expected 13657 (13085 of sweeps)

Specification section 6.3 states the rule. The tests of the model passed,
115 of 115.

Clean rebuild
-------------

``make signoff`` ran on a clean clone of commit a62fc19 with a build folder
that started empty, beside the ``.ci/run`` below.

It exited 2 after 9,696 s (161.6 minutes), with one step failed::

  failed:
  timing and area checks

That step is ``make checks-sta``, whose utilization check failed on the two
starts in the pending list::

  MISS  tile utilization 65.50% against 58%
  MISS  top flat utilization 56.91% against 52%
  utilization: FAIL

Both levels came out with the figures recorded for r049, and the record
check of each passed.

========================================  ================================================
run                                       result
========================================  ================================================
tile, sign-off command                    SIGNOFF PASS, 28 checks passed, record 18 of
                                          18; setup +34.3 ps, hold +7.8 ps, 3.558 mW,
                                          drop 0.204% VDD and 0.208% VSS, mutants 30 of
                                          30 and 20 of 20, RTL runs of the bench 100 s
tile, east column's feed points           the IR check passed (0.213% VDD, 0.200% VSS);
                                          SIGNOFF PARTIAL, as a run of one check ends
top, sign-off command                     SIGNOFF OPEN, 29 checks passed, record 19 of
                                          19, open: mutants (23 of 30 against 26, and
                                          16 of 20 in control); setup +113.7 ps, hold
                                          +7.5 ps, 80.34 mW, drop 0.661% VDD and 1.006%
                                          VSS, RTL runs of the bench 103 s
committed feed points of both levels      PASS
flat timing                               PASS; setup +32.3 ps at SS, hold +6.1 ps at FF
                                          and +17.2 ps at SS, both modes
clock insertion                           PASS, 463.8 ps at SS against 600 ps
SLVT share                                PASS, 10.54% against 32%
utilization                               FAIL, 65.50% and 56.91% against 58% and 52%
combined drop at 1.25 x peak              PASS, 1.081% VDD and 1.439% VSS against 3%
scan shift, tile and top                  PASS
four-state run                            PASS
latency check                             PASS, 19,137 cycles against 19,200
========================================  ================================================

The top's decisive lines::

  OPEN  mutants      1 of 2 items passed, 3129 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        3 of 3 items passed, 0 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF OPEN ufd_mesh (not signed off): 29 passed; open: mutants; not applicable: frozen, antenna, rebuilt, faults

and the tile's::

  PASS  mutants      2 of 2 items passed, 3244 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS ufd_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The tile is signed off. The top is not, on its mutant draw over all modules
alone, whose seven survivors are those of r049 (signoff/pending): the new
timing check caught none of them, nor any of the four survivors of the
top's control draw. The tile's control survivor of r049
was caught. The bench's RTL runs took 100 s and 103 s on a loaded machine,
against the 40 s aim.

CI
--

``.ci/run`` ran on another clean clone of commit a62fc19, with an empty home
folder and a path of /usr/local/bin, /usr/bin and /bin, and exited 0 in
65.2 minutes: the model tests passed 115 of 115, and the bench's mutant
draw at the top stayed open at 23 of 30 over all modules, with 16 of 20 in
control, the survivors of r049. A second ``.ci/run``, on a clean clone of
commit c3b646b, which adds this record and the README, exited 0 in 50.0
minutes with the same results.

ECO scripts
-----------

Both levels' ECO rounds are stages of the flow (``make route-tile`` and
``make route-mesh``), and the rebuild ran them. No ECO script, patch or
metal change of an earlier layout stands outside the flow.
