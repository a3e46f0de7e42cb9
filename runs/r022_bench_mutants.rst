.. ===========================================================================
.. r022_bench_mutants.rst
.. Bench, coverage and mutants of the top at six rows
.. ===========================================================================

===================================================
r022 Bench, coverage and mutants at six rows
===================================================

The sign-off command ran the bench, its coverage and the mutant draws of the
top (``--only lock,design,bench,mutants,coverage``) twice on the six-row RTL:
first on the case files that ``make cases`` wrote after the change of
``ROWS``, then on the bench and cases below. Between the two runs the
syndrome ingress gained a register between the port and the round slices, so
the first run read the ingress without it and the second with it. The draws
were the same mutants in both runs.

Bench
-----

All twelve runs passed in both. The first run reported 42.6 s of
simulation, over the 40 s that gate simulation and mutants repeat, and the
second 36.6 s, both on a machine shared with layout jobs.

::

  PASS  bench        16 of 16 items passed, 419 s
          note: the runs took 43 s in all; over 40 s makes gatesim and mutants slow

The directed cases were checked at d = 25. Every planted data error of the
``measure``, ``chain`` and ``carry`` runs is corrected on its own edge or an
equivalent one, and the model's tests pass on the new case files. The first
window of ``measure`` places a measurement error at row 11, eleven rows
from F. A scratch copy of the model that grows each layer until it is quiet,
the fault of review item 3.1, corrects F over 23 qubits at d = 25 and
correctly at d = 21, so the case shows that fault at six rows only, and it
was kept as it is.

The workload's first window only sets up the power window, so it is now sent
back to back, and the 10% window after it is offered at one round every 800
cycles as before. The run fell from 66 us to 42 us of simulated time. The
interval and latency figures did not change, and the power window moved
from 23,316 to 30,458 ns to 581.9 to 7,724.4 ns, with the same length.

Coverage
--------

The first run covered 769 of 769 lines and 377 of 378 branches. The branch
left out was the wait of the sequencer for a busy packer::

  rtl/ufd_window_sequencer.sv:314  ufd_window_sequencer  else  if (frame_free) begin

At five rows the random stalls of the ``backpressure`` run held a frame
until the next decode ended, and at six rows none did. That run now holds
its first frame for 4,000 cycles from the header, past the decode of the
next window, whose drain then waits for the packer. The second
run covered 779 of 779 lines and 382 of 382 branches, with the one listed
exclusion.

Mutants
-------

Both runs caught 24 of 30 mutants of the draw over all modules (80%,
bar 85%) and 16 of 20 of the control draw (80%, bar 70%). The survivors are
listed below. Mesh row r of tile row tr is ``6*tr`` plus the local row, and
local column k of an east tile is mesh column ``15-k``.

======  =======  ===================================================  =========  ==========================================
number  draw     change (all in rtl/ufd_pe.sv but 100)                element    why no run sees it
======  =======  ===================================================  =========  ==========================================
16      all      line 330, bit 1 of the value that ``o_parent``       (2, 14)    inactive at every distance up to 25
                 takes on a swap or a time take, inverted
18      all      line 209, ``key_north[4]`` inverted in the root      (19, 13)   inactive, so no key is offered
                 that a north pick takes
19      all      line 176, ``edge_ss`` stuck at 1 in ``key_ss``       (17, 11)   the element and its south neighbor are
                                                                                 active at the same distances (23, 25)
24      all      line 108, ``w_grow[1]`` of (7, 13) stuck at 0 in     (8, 14)    both inactive, and the edge is not
                 the diagonal key of (8, 14)                                     offered
26      all      line 252, ``w_parent[1]`` inverted in                (1, 15)    inactive, its subtree parity is 0
                 ``w_parent == PAR_UP`` for ``o_par_dn_next``
28      all      line 177, ``w_grow[1]`` inverted in ``key_dgs``      (23, 9)    mesh row 23 has no south edge at any
                                                                                 distance up to 25
90      control  line 333, ``do_swap || o_take`` inverted as the      (20, 13)   inactive, so only root and parent change
                 condition of the ``o_root`` and ``o_parent`` load
97      control  line 250, ``o_above`` stuck at 0 in the time         (0, 14)    inactive, both subtree parities are 0
                 children of the element
100     control  rtl/ufd_ring_node.sv line 304, the copy condition    ring node  the copy of ``WINDOWS`` is one to three
                 of ``windows_copy_q`` inverted                                  ring cycles fresher, which the interface
                                                                                 allows
103     control  line 367, the reset of ``history`` lost              (22, 6)    every decode follows 24 deliveries, which
                                                                                 flush the history
======  =======  ===================================================  =========  ==========================================

Mesh columns 13 to 15 are beyond the largest patch, which spans columns 0 to
12 at d = 25, and the ring node refuses any larger distance, so no input
sequence activates the elements there. An inactive element holds no defect,
never grows and has odd and subtree parity 0, so a change of its root,
parent or keys reaches neither its corrections, its change flag nor an
active neighbor, whose edge flags toward it are 0. Survivors 16, 18, 24,
26, 90 and 97 change only such values. Survivor 19 offers the S key of
(17, 11) without its edge flag, but that edge exists whenever the element
is active, and at other distances the element and its south neighbor are
both inactive and have no growth. Survivor 28 changes a key whose edge flag
is 0 on the last mesh row at every accepted distance.

Survivor 103 drops the reset of one element's syndrome history. A decode
starts only after 24 rounds have been delivered since the core reset, and
each shifts the history once, so the reset value never reaches an
expansion. The ``carry`` run gained two windows meant for it: a window whose
last round is set at every active site and that hands a carry to 143 sites,
then a core reset and an empty window, which must decode to nothing. The
mutant leaves the reset of the last-syndrome register in place, so it
survived. The windows stay, because they test that a core reset clears the
carry and the last-syndrome register of every element. A scratch copy of
the element without the carry's reset, started from zeros, passed all twelve
runs with the earlier ``carry`` case and failed the new one at window 4, and
one without the last-syndrome reset failed both the new case and
``core_reset``. The run grew from 17 us to 25 us.

Survivor 100 loads the status copy of ``WINDOWS`` in every ring cycle but the
one of the handshake, so a read returns the count one to three ring cycles
sooner. The interface states that a read returns a value at most a few ring
cycles old, which both designs meet, so no test of the interface can tell
them apart. Its proof in the sign-off command ended with a counterexample,
where the proofs of the other survivors ran out of time.

Reach check
-----------

The unreachable survivors rest on facts inside the mesh, which the bench may
not read, so a second bench, ``tb/reach/ufd_mesh_reach_tb.sv``, wraps the
bench and checks them in every cycle of every run:

- The distance that the tiles decode is an accepted one.
- A decode starts only after 24 rounds have been delivered since the core
  reset.
- While a tile runs a vertex command or drains, every element's activity,
  boundary and four edge flags are those of the specification at the decoded
  distance.
- An inactive element then holds the inactive record (no parent, growth,
  defect or parity), a change flag of 0 and no correction.

It passed on all twelve runs of the second bench, with 14.1 million element
samples, in the simulator and in a Verilator build alike. A scratch copy that
forced one fault at a time failed on the ``ring`` run each time: growth in
the inactive element (2, 14), a decoded distance of 27, every column of an
east tile active, and a decode start three cycles after the reset. The
simulator runs the check's twelve cases in 22 s, build included. ``make
reach-check`` runs it, and CI runs that target.

Results
-------

The figures of both runs are below.

===============================  ================  ================
figure                           first run         second run
===============================  ================  ================
bench runs passed                12 of 12          12 of 12
simulation reported              42.6 s            36.6 s
simulated time of the 12 runs    245 us            233 us
``workload`` / ``carry``         66 / 17 us        42 / 25 us
``backpressure``                 15 us             19 us
lines covered                    769 of 769        779 of 779
branches covered                 377 of 378        382 of 382
mutants caught, all              24 of 30          24 of 30
mutants caught, control          16 of 20          16 of 20
round interval, cycles           800               800
latency, cycles                  14,561            14,561
===============================  ================  ================

The draw over all modules stays below its bar, with every survivor out of
reach of the ports. The reach check is evidence over the bench's runs and not
a proof, the status copy of survivor 100 is not checked by anything, and
gate simulation was not run.
