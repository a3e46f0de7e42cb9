.. ===========================================================================
.. r047_growth_rounds.rst
.. Growth rounds, status word in a core reset, layouts and sign-off
.. ===========================================================================

=====================================================================
r047 Growth rounds, status word in a core reset, layouts and sign-off
=====================================================================

Two faults were found at the top's ports against the interface and the
requirements. A read of ``WINDOWS`` during a core reset returned 0 at some
phases of the reset against the ring clock, and a chain of 7 to 12 data
errors from a lateral boundary at d = 25 was flagged with an empty frame and
never corrected. This record gives the model study that chose the new
growth schedule, the bench runs of both mends on the RTL before and after,
and the layouts and sign-off of commit 457b350.

Status word
-----------

The core reset cleared the status word, and while the reset held the
request low the word was loaded again from the cleared counters. A request
raised just before the reset had already reached the ring side's
synchronizer, which completed the handshake and loaded all four copies
from the cleared word. The word is now neither cleared nor loaded in a
core reset (commit 36e5c8f). The bench run ``core_reset,status_reset``
reads ``WINDOWS`` five times and ``FLAGGED`` once in a reset taken 3k core
cycles after a ring edge, k = 0 to 23.

==============================  ============================================
RTL                             ``core_reset,status_reset``
==============================  ============================================
before the mend (38b0ea1)       BENCH FAIL, 66 errors, 0 read at 11 of 24
                                phases (k = 0 to 4 and 15 to 20)
after the mend                  BENCH PASS, every read 1 in the reset
==============================  ============================================

The phases that fail depend on where the free-running handshake stands at
the ring edge, so they differ from run to run of the handshake's phase,
and the 24 resets span one handshake period at the rated clocks.

Growth schedule
---------------

With one ``GROW`` a step, a cluster claims one site every two sweeps and an
event k edges from the lateral boundary needs 2k + 2 sweeps. The budget of
18,400 cycles holds 13 sweeps at d = 25, so chains of 7 to 12 errors were
flagged, and the next window compared layer 0 with a last round that
already held the event, so the event was never seen again. The candidate
schedules below were tried in a scratch copy of the model in the working
tree, which was not committed. Each repeats ``GROW`` and both phases up to
G times a step while ``GROW`` changes something. The joined mark keeps a
vertex that joined over its time edge from growing again in the step
(specification, section 5.2).

Every straight chain of 1 to 12 errors from each boundary at d = 25, on
column 6, appearing in round 0, 12 or 23, followed by two empty windows:

=============================  =====================  ==================
schedule                       chains left, or with   longest window
                               a window flagged, of   (cycles)
                               72
=============================  =====================  ==================
G = 1 (releases 1.0 to 1.3)    42                     18,430
G = 2, joined mark             8                      18,453
G = 3, joined mark             0                      14,754
G = 4, joined mark             0                      11,779
G = 6, joined mark             0                      11,965
=============================  =====================  ==================

Growth rounds from the first sweep corrected every chain, but they raised
the share of failed streams. The flag study (``model/flag_study.py``,
1,000 fresh windows and 100 streams of ten windows at each rate, seed 21)
gave the figures below. ``1.1`` is one growth round a step, ``rounds-early``
is G = 4 with the joined mark from the first sweep, and ``rounds`` is the
committed schedule, which keeps one round a step in the first
``SINGLE_SWEEPS`` = 5 sweeps. The first two rules ran in one command of
1,110 s on 4 processes, with ``rounds-early`` then named ``growth-rounds``,
and ``rounds`` in a second of 364 s on 6. A failed stream is given as
unclosed plus logical, out of 100.

========================================  ==============  ==============  ==============
figure                                    1.1             rounds-early    rounds
========================================  ==============  ==============  ==============
fresh windows flagged, 0.1% to 1%         0               0               0
fresh windows flagged, 2%                 37              0               23
streams failed, 0.1%                      0               0               0
streams failed, 0.3%                      0               1 (0 + 1)       0
streams failed, 0.5%                      0               2 (0 + 2)       0
streams failed, 1%                        0               42 (0 + 42)     2 (2 + 0)
streams failed, 2%                        62 (30 + 32)    50 (0 + 50)     53 (16 + 37)
========================================  ==============  ==============  ==============

Faster growth in the layer than in time, and several half edges on one
visit, let a cluster spread before the clusters of the layers after it,
and where many clusters meet that pairs events wrongly. A scratch study
of 40 streams a rate located the cause. G = 2 with the joined mark, whose
growth in the layer and in time keep one pace, still failed 4 streams at
1%, G = 3 failed 15 and G = 4 17. Without the joined mark, or with a mark
that lets a cluster climb two layers a sweep, G = 4 failed 13 and 14 at
0.5%. Keeping one round a step for the first s sweeps then failed, at 1%
and 2%, 1 and 25 (s = 3), 1 and 28 (s = 4), 0 and 24 (s = 5) and 0 and 18
(s = 6), against 0 and about 25 for one round a step. At s = 6 the chain
of 12 in round 12 was flagged at 18,407 cycles, so s = 5 was taken. Its
lone chain of 12 at d = 25 converges in 12 sweeps and 17,339 cycles, 1,061
inside the budget.

The streams failed at 1% under ``rounds`` (71 and 82) are each left with a
syndrome by a flagged window, and no stream at 0.1% to 0.5% fails. This is
a weakness of the schedule against one round a step at 1%, listed in the
README.

Tests
-----

The model tests hold every chain of up to (d-1)/2 errors from both
boundaries at every odd d from 3 to 25 in rounds 0 and 12, and 20 drawn
paths of data and measurement errors of weight (d-1)/2 - 3 to (d-1)/2 at
each of d = 5, 9, 15 and 25. None is flagged and every residual is free of
syndrome with even parity on the north boundary. A wider draw of 1,200
paths, outside the suite, had no failure either. The chain of 7 at d = 25
is flagged under one round a step. The bench case ``chains`` holds the
reported chain of 7 with two empty windows after it, then every chain
length from both boundaries at d = 25, 13, 5 and 3, several chains a window
on columns of their own (181,128 cycles of sweeps).

==============================  ============================================
RTL                             ``chain,chains``
==============================  ============================================
one round a step (38b0ea1)      BENCH FAIL, 9 windows flagged, the first the
                                reported chain of 7
growth rounds (6abd1f5)         BENCH PASS, no window flagged, longest
                                latency 18,778 cycles
==============================  ============================================

The ``budget_end`` case was rebuilt for the new schedule. Its capped step
is a move into layer 2 in sweep 12, starting at count 18,399, whose growth
round takes ``ROOT`` to 53 rounds and ``PARITY`` to 101, and ``make
latency-check`` measured 19,195 cycles on the RTL, as before. The first
five sweeps of the schedule are those of release 1.3, so every other case
file but ``measure`` (whose second window was tuned again to keep its
property) came out unchanged, and the workload run's latency stays at
15,515 cycles.

Layouts
-------

The growth rounds add the joined mark and its logic to every element, and
the tile synthesized to 3,958.0 um2 against 3,919.8 um2. Sizing the core
at 58% of that gave a die of 97.902 x 73.440 um, 7,189.9 um2, and the
tile's sign-off run on it failed the die limit of 7,132 um2 and the record
check (power 2.366 mW against 2.289, wire length 209,470 um against
203,160). The top's core widened from 248.238 to 250.02 um the same way.
Both floorplans now keep the outlines frozen at release 1.1 (commit
457b350): the tile sizes its core from release 1.1's synthesized area and
starts at 58.5%, and the top keeps its core width and starts at 52.4%
flat. The flow's figures on those outlines, on eight threads:

==================================  ==============  ==============
figure                              tile            top
==================================  ==============  ==============
setup at SS, flow                   +10.6 ps        +107.9 ps
hold at FF, flow                    +8.3 ps         +8.8 ps
router DRC                          0               0
cell area                           4,695.6 um2
==================================  ==============  ==============
