.. ===========================================================================
.. r031_bench_mutants.rst
.. Bench, coverage and mutants of release 1.1
.. ===========================================================================

===============================================
r031 Bench, coverage and mutants of release 1.1
===============================================

The bench gained the two windows that r021 traced, and the sign-off command
ran the bench, its coverage and the mutant draws of the top (``--only
lock,design,bench,mutants,coverage``) on the RTL of release 1.1, which has
the element rule and the parity burst of the specification, section 5.7.
The runs used the working tree before that RTL was committed. The RTL, the
bench, the case files and ``design.json`` had the same checksums at the
start and the end of the run reported here.

Traced windows
--------------

Windows 58 at 0.1% and 0 at 1% of seed 21 of the flagged-window study are
drawn again by ``case_traced`` in ``tests/cases/gen_cases.py``, with the
study's seed and draw, as fresh windows at d = 25 with the default budget.
The model gives the figures below for both rules.

======  ======  ===========================  ===========================
window  errors  release 1.1                  rule of release 1.0
======  ======  ===========================  ===========================
58      16      converged, 4 sweeps, 5,417   flagged, 14 sweeps, 18,401
0       245     converged, 4 sweeps, 5,624   flagged, 14 sweeps, 18,432
======  ======  ===========================  ===========================

The sign-off command allows twelve bench runs, and the bench had twelve, so
the case joins the ``random`` run. A run may now name several case files
joined by commas (``+test=random,traced``). The bench loads them in turn,
requires each later file to start with a fresh window, and so asserts a core
reset between them. The first name selects the run's own stimulus, here the
random beat gaps and the random correction sink. The tile's bench list names
the same run.

The new bench code was seen to refuse bad input. A missing case file, an
empty name and a second file whose first window is not fresh each ended the
run with BENCH FAIL before reset. A traced frame whose header and stats
word were changed from 4 to 5 sweeps failed against the RTL, and so did
the traced case written with release 1.0's rule, in 10 frame beats and 2
status reads. Both traced headers expected a flagged window of 14 sweeps,
where the RTL sent a converged one of 4.

``python3 tests/cases/gen_cases.py`` writes every case file of the tree
unchanged, ``traced.hex`` included. Before the parity burst, ``traced.hex``
was the only file that it added or changed. The model's tests of the traced
case pass.

Bench
-----

All twelve runs passed in every bench run below. The sign-off command
reported 46.3 s of simulation in a run of the bench alone and 44.9 s in the
run reported here, both on a machine shared with layout and model jobs. The
same binary, run one case at a time at a load of about 4, took 41.6 s of
CPU time. Every figure is above the 40 s that keep gate simulation and
mutants quick. On the RTL before the parity burst, the bench with the
traced case also passed all twelve runs and reported 49.5 s, against 45.1 s
without it in a run shortly before on the same loaded machine.

::

  PASS  bench        16 of 16 items passed, 1575 s
          note: the runs took 45 s in all; over 40 s makes gatesim and mutants slow

The cost of each run is given below, as simulated time and CPU time in the
sign-off run and in the serial run.

================  =========  ==========  ==========
run               simulated  sign-off    serial
================  =========  ==========  ==========
workload          44 us      6.56 s      6.51 s
single            13 us      2.44 s      1.78 s
measure           19 us      4.13 s      3.45 s
chain             35 us      6.70 s      5.59 s
carry             27 us      4.79 s      5.36 s
budget            17 us      2.97 s      2.91 s
core_reset        13 us      1.96 s      1.52 s
ring_reset        10 us      1.66 s      1.20 s
ring              10 us      1.62 s      1.30 s
backpressure      19 us      2.90 s      3.11 s
small             19 us      3.80 s      3.48 s
random,traced     31 us      5.36 s      5.34 s
all               267 us     44.9 s      41.6 s
================  =========  ==========  ==========

The ``random`` case alone took 3.07 s and the traced case alone 3.38 s in
the serial run, so the traced windows add about 2.3 s to the ``random``
run. Without them the serial figure would be about 39.3 s. Besides the
traced windows, the simulated time grew from the 233 us of r022 because the
parity burst adds ``QUIET_LAG`` rounds to every step, which lengthens the
model's decodes of the other windows by 7% to 10%, and because ``budget``
and ``core_reset`` gained an all-zero window each (design review, row 5.1).

The run still exceeds 40 s. Dropping the 1% to 3% window of the ``random``
case, so that the run holds the traced windows alone, would save about
2.0 s in the serial figure. Merged without that run, the per-run coverage
files of the sign-off run still reach every line and branch of the RTL that
all twelve reach, so the trim loses no coverage. Mutant 15, the only one of
the draw that the ``random,traced`` run caught first, also fails the
``workload`` run. The trim was not made.

Coverage
--------

The runs cover 792 of 792 lines and 388 of 388 branches, with the listed
exclusion of the sequencer's unused state codes. In the per-run coverage
files, only ``budget`` (8 points), ``ring`` (5) and ``backpressure`` (3)
reach lines or branches of the RTL that no other run reaches.

::

  PASS  coverage     4 of 4 items passed, 1574 s
          note: 1 of 478 points left out, in ufd_window_sequencer: state_q resets to ST_IDLE
          and every assignment of state_d names one of the thirteen states, so the codes
          13 to 15 of its four bits never occur

The sequencer now has fourteen states, so the codes that never occur are 14
and 15, and the reason of that exclusion is out of date. The exclusion still
matches its one point.

Mutants
-------

The draws are new, since the RTL changed. The draw over all modules caught
24 of 30 (80%, bar 85%) and the control draw 16 of 20 (80%, bar 70%). One
mutant of each draw was proved equivalent and replaced. The survivors are
listed below. Mesh row r of tile row tr is ``6*tr`` plus the local row, and
local column k of an east tile is mesh column ``15-k``.

======  =======  ===================================================  =========  ==========================================
number  draw     change (all in rtl/ufd_pe.sv but 99)                 element    why no run sees it
======  =======  ===================================================  =========  ==========================================
16      all      line 255, bit 2 of ``PAR_DGS`` inverted in the O     (10, 14)   inactive, its DGN edge flag is 0 and
                 parent compare of the DGN link for                              masks the term
                 ``o_par_lat_next``
18      all      line 349, bit 1 of the value that ``o_parent``       (2, 14)    inactive at every distance up to 25
                 takes on a swap or an O take, inverted
20      all      line 217, ``key_north[4]`` inverted in the root      (19, 13)   inactive, so no key is offered and no
                 that a north pick takes                                         north pick occurs
21      all      line 184, ``edge_ss`` stuck at 1 in ``key_ss``       (17, 11)   the element and its south neighbor are
                                                                                 active at the same distances (23, 25)
27      all      line 113, ``w_grow[1]`` of (7, 13) stuck at 0 in     (8, 14)    both inactive, and the edge is not
                 the diagonal key of (8, 14)                                     offered
29      all      line 267, ``w_parent[1]`` inverted in                (1, 15)    inactive, its subtree parity is 0
                 ``w_parent == PAR_UP`` for ``o_par_dn_next``
90      control  line 352, ``do_swap || o_take`` inverted as the      (20, 13)   inactive, so only root and parent change
                 condition of the ``o_root`` and ``o_parent`` load
97      control  line 265, ``o_above`` stuck at 0 in the time         (0, 14)    inactive, both subtree parities are 0
                 children of the element
99      control  rtl/ufd_ring_node.sv line 304, the copy condition    ring node  the copy of ``WINDOWS`` is one to three
                 of ``windows_copy_q`` inverted                                  ring cycles fresher, which the interface
                                                                                 allows
102     control  line 387, the reset of ``history`` lost              (22, 6)    every decode follows 24 deliveries, which
                                                                                 flush the history
======  =======  ===================================================  =========  ==========================================

These are the causes of r022's survivors, in other elements. Mesh columns
13 to 15 lie beyond the largest patch, so an inactive element there holds
no defect, never grows and has odd and subtree parity 0, and a change of its
root, parent or keys reaches neither its corrections, its change flag nor an
active neighbor, whose edge flags toward it are 0. Survivor 16 is the first
in the O fields of the link word that release 1.1 added, and the element's
own edge flag removes it. Survivor 21 offers the S key of (17, 11) without
its edge flag, but that edge exists whenever the element is active, and at
other distances both elements are inactive and have no growth. Survivor 102
drops the reset of one element's history, which 24 deliveries flush before
any decode, and leaves the reset of the last-syndrome register in place.
Survivor 99 loads the status copy in every ring cycle but the one of the
handshake, so a read can return a count sooner, and the decoder mesh
interface, section 4.2, allows a count about a dozen ring cycles old.

No survivor can be exposed at the ports by an accepted input, so no test
was added. The draw over all modules stays below its bar, and the row of
signoff/pending now names these survivors.

Reach check
-----------

``make reach-check``, with its folder moved out of the build tree, passed on
all twelve runs of the present list, ``random,traced`` included, with 18.9
million element samples in 44 s. It shows the accepted decoded distance,
every element's activity, boundary and edge flags, the inactive record of
every inactive element, and a decode start only after 24 deliveries since
the core reset, which are the causes above. The reach bench was not
extended, since no survivor needs a fact that it does not already check.

A first run
-----------

A first run of the same checks ended in an error of the mutant check,
because the sequencer and every case file changed while it ran. Its mutant
stage read the RTL before the parity burst and then ran the bench on case
files written for it, so three runs failed with no mutant on::

  ERROR mutants      0 of 1 items passed, 1911 s
          error run: with no mutant on, run test=workload of ufd_mesh_tb does not pass
          on the RTL as Yosys reads it: BENCH FAIL

Its mutated netlist issued ``GROW`` in the cycle where the RTL issues the
first ``PARITY`` round of the burst (cycle 1,123 of the ``budget`` run).
The run above repeated it on unchanged sources.

Results
-------

The figures of r022, on release 1.0's RTL, and of this run are below.

===============================  ================  ================
figure                           r022              r031
===============================  ================  ================
bench runs passed                12 of 12          12 of 12
windows in the bench runs        32                37
simulated time of the runs       233 us            267 us
simulation reported              36.6 s            44.9 s
lines covered                    779 of 779        792 of 792
branches covered                 382 of 382        388 of 388
mutants caught, all              24 of 30          24 of 30
mutants caught, control          16 of 20          16 of 20
round interval, cycles           800               800
latency, cycles                  14,561            15,515
===============================  ================  ================

The release 1.0 sign-off (r029) caught the same 24 of 30 in its own draw.

Not run or not met
------------------

- The bench stays above 40 s of simulation, and the trim above was neither
  made nor run.
- Gate simulation was not run.
- The tile's own sign-off was not run with the changed bench list.
- The reach check is evidence over the bench's runs and not a proof, and
  the status copy of survivor 99 is checked by nothing.
