.. ===========================================================================
.. r030_growth_rule.rst
.. Growth rule of release 1.1 in the model
.. ===========================================================================

============================================
r030 Growth rule of release 1.1 in the model
============================================

Record r021 traced the flagged windows of release 1.0 to the element's growth
rule. Every vertex started with its own identifier as root, and identifiers
rise with the layer, so a cluster that grew one layer down took its new
bottom vertex as root. Parent links were re-pointed as that identifier
spread, while the subtree parity of the re-pointed vertices still described
the old links. Where the new identifier entered a layer held as O over a
time edge, the in-layer parity of O was not recomputed, and the stale odd
bit kept the cluster growing.

Release 1.1 changes the rule in three parts. Only a vertex that holds a
defect starts with its own identifier, and every other vertex starts
unclaimed with ``ROOT_NONE`` (16383), which ranks above every identifier, so
growth never moves a root. The ``PARITY`` phase also recomputes ``par_lat``
and ``odd`` of O from the in-layer parent links of O, as it does for W.
Every step then issues a burst of exactly ``QUIET_LAG`` = 5 ``PARITY``
rounds after the transfer and before ``GROW`` (specification, sections 5.7
and 6.1). The caps and the sweep budget are unchanged.

The burst was added after a first study of the two element parts alone.
They left one window of 1,000 flagged at 0.5% (window 343), and the review
of the element rule (design review, row 5.2) showed why. ``odd`` is left
unchanged where the parent is not held and ``GROW`` came first in a step, so
``GROW`` read odd bits of W that were last set a sweep earlier, while the
layer just left already held the new parity of the cluster. The burst brings
them up to date before ``GROW``. It adds 5 cycles to every step and to the
overrun, so a decode under rule 1.1 ends by cycle 18,607 where release 1.0's
ended by 18,602.

Runs
----

The model names the rules ``1.0`` (release 1.0), ``1.1-element`` (the two
element parts without the burst) and ``1.1`` (all three parts). Each rate
has 1,000 fresh windows and 100 streams of 10 windows, with data errors and
measurement errors each at the rate and independent. A fresh window is drawn
from a seed fixed by the run seed, the rate and its index, as in r021. A
stream window is drawn from a seed fixed by the run seed, the rate, the
stream and the window, and its data errors stay on the qubits for the rest
of the stream. Every rule decodes the same windows.

The target ``make flag-study`` now decodes the three rules in one command
and runs the settle schedule of rule 1.1 in a second (section on the
alternatives). It was not run as a whole, and the figures come from the
three runs below. The first was made before the burst was in the model, as
``--rule 1.0 1.1``, and it printed ``1.1`` for what is now ``1.1-element``.
Its command is given below with today's rule name. It took 1,113 s on 6
processes while a layout run was using the machine.

::

   python3 model/flag_study.py --windows 1000 --seed 21 --workers 6 --list --rule 1.0 1.1-element \
       --streams 100 --stream-length 10

The second decoded the same windows and streams under rule 1.1, on 10
processes. Its output holds no time.

::

   python3 model/flag_study.py --rule 1.1 --rates 0.001 0.003 0.005 0.01 0.02 --windows 1000 \
       --streams 100 --stream-length 10 --workers 10 --list

The third is the second command of the target, run on 10 processes instead
of 6. Its output holds no time either, and the process ran for about 5
minutes, judged from its start and the last write of its output.

::

   python3 model/flag_study.py --windows 1000 --seed 21 --workers 10 --list --rule 1.1 \
       --variant settle --rates 0.01 0.02

The r021 command, now ``make flag-study-r021`` with ``--rule 1.0``, was run
again before the burst was added and gave every figure of r021's table of
schedules, in 1,247 s on 4 processes.

Fresh windows
-------------

A frame clears the syndrome when the data errors, with its corrections
applied, leave exactly the defects that the carry hands to the next window
and the measurement errors of round 23. The fresh windows gave the figures
below.

=====  ===========  ============  ===========  ===========  ===========  ==============
rate   rule         flagged       mean sweeps  most sweeps  most cycles  flagged frames
                                                                         that clear
=====  ===========  ============  ===========  ===========  ===========  ==============
0.1%   1.0          4 (0.4%)      3.17         14           18440        0 of 4
0.1%   1.1-element  0 (0.0%)      2.93         6            7417
0.1%   1.1          0 (0.0%)      2.93         6            8131
0.3%   1.0          16 (1.6%)     4.75         14           18448        6 of 16
0.3%   1.1-element  0 (0.0%)      3.79         7            8702
0.3%   1.1          0 (0.0%)      3.79         7            9519
0.5%   1.0          44 (4.4%)     6.69         14           18457        20 of 44
0.5%   1.1-element  1 (0.1%)      4.46         14           18418        1 of 1
0.5%   1.1          0 (0.0%)      4.41         11           15050
1%     1.0          109 (10.9%)   10.12        14           18469        50 of 109
1%     1.1-element  7 (0.7%)      6.17         14           18453        3 of 7
1%     1.1          0 (0.0%)      5.92         13           18009
2%     1.0          90 (9.0%)     10.75        14           18448        48 of 90
2%     1.1-element  24 (2.4%)     9.22         14           18456        6 of 24
2%     1.1          37 (3.7%)     8.53         13           18453        15 of 37
=====  ===========  ============  ===========  ===========  ===========  ==============

Every converged window of every rule cleared the syndrome. The window that
rule 1.1-element flags at 0.5% (window 343, 244 defects) has no odd cluster
by exact parity after sweep 3, but odd bits are still set in sweeps 6 to 13
and the grown vertices rise from 302 to 478. Its trace, taken before the
burst was added (``--rule 1.1 --trace 0.005 343``, so rule 1.1-element),
gives the lines below. With ``--budget 60000`` the same window converged
after 15 sweeps and 18692 cycles. Under rule 1.1 it converges within the
budget.

::

   rule 1.1, default, rate 0.5%, window 343: 129 errors, 244 defects, flagged after 14 sweeps and 18418 cycles
   sweep  GROW        root       grow     parity    odd set  odd exact  odd roots      grown
      11  yes            0          8        116        119          0          1        363
      12  yes          102         76        125        215          0          0        375
      13  yes           32        117        204         33          0          0        468

At 2% rule 1.1 flags 37 windows against 24 under rule 1.1-element, and only
windows 4, 600 and 974 are flagged by both. The burst makes every sweep 120
cycles longer, and no window under rule 1.1 ran more than 13 sweeps, against
14 under the other two rules. Whether the added flagged windows are those
that needed the fourteenth sweep was not traced. The higher count was
accepted because it still meets the targets at 2% (37 flagged windows
against release 1.0's 90, and 62 failed streams against 74), because the
burst removes the flagged windows at 0.5% and 1%, and because neither
alternative below did better at 2% on both fresh windows and streams.

Streams
-------

A stream shares one qubit state and the carry across its windows. The
corrections go to the Pauli frame, so the residual is every data error of
the stream with every committed correction. After the 10 windows, windows
with no errors at all are decoded until the carry out is zero, at least one
and at most three. A stream fails when the residual then has a syndrome
(unclosed) or when its parity on the qubits of row y = 0 is odd (logical).
Every qubit at y = 0 is measured by exactly one site of row 0, so a residual
without syndrome joins the two boundaries an odd number of times exactly
when that parity is odd. The model tests check this against the other
stabilizer type at d = 25. The streams gave the figures below.

=====  ===========  =======  =======  =======  ========  =======  ======  ===========
rate   rule         streams  windows  flagged  unclosed  logical  failed  most cycles
=====  ===========  =======  =======  =======  ========  =======  ======  ===========
0.1%   1.0          100      1000     7        4         0        4       18448
0.1%   1.1-element  100      1000     0        0         0        0       8644
0.1%   1.1          100      1000     0        0         0        0       9478
0.3%   1.0          100      1000     14       10        0        10      18453
0.3%   1.1-element  100      1000     0        0         0        0       9912
0.3%   1.1          100      1000     0        0         0        0       10850
0.5%   1.0          100      1000     57       31        0        31      18455
0.5%   1.1-element  100      1000     0        0         0        0       14988
0.5%   1.1          100      1000     0        0         0        0       14968
1%     1.0          100      1000     110      45        3        48      18465
1%     1.1-element  100      1000     3        1         0        1       18451
1%     1.1          100      1000     1        0         0        0       18435
2%     1.0          100      1000     102      43        31       74      18457
2%     1.1-element  100      1000     37       25        34       59      18463
2%     1.1          100      1000     48       30        32       62      18461
=====  ===========  =======  =======  =======  ========  =======  ======  ===========

The flagged column counts the 1,000 stream windows of a rate and not the
closing windows. Every stream took one closing window, 100 a rate, and at 2%
12 closing windows of rule 1.0, 7 of rule 1.1-element and 15 of rule 1.1
were flagged. Every converged window of the streams, closing windows
included, cleared its share of the syndrome, and every closing run ended
with no carry, so each unclosed stream holds a flagged frame that did not
clear the syndrome. The next windows never see the defects that such a frame
leaves.

At 2% the logical outcomes alone are 31 under rule 1.0, 34 under rule
1.1-element and 32 under rule 1.1. A logical outcome is counted only in a
stream that closes, and the three rules left 43, 25 and 30 streams unclosed,
so the logical counts do not compare the same streams. The targets judge the
failed column, which counts both outcomes.

Targets
-------

The targets of the change are judged below on rule 1.1. The most cycles are
taken over the fresh windows and the streams. The bound is the sweep budget
of 18,400 cycles and the overrun, which r021 derived as 202 cycles for the
specified schedule and which the burst raises to 207.

==========================================  ======  ===========  ======  ======
target                                      1.0     1.1-element  1.1     result
==========================================  ======  ===========  ======  ======
no flagged window of 1,000 at 0.1%          4       0            0       met
no flagged window of 1,000 at 0.3%          16      0            0       met
no flagged window of 1,000 at 0.5%          44      1            0       met
fewer flagged windows than 1.0 at 1%        109     7            0       met
fewer flagged windows than 1.0 at 2%        90      24           37      met
every converged window clears the syndrome  all     all          all     met
failed streams at 1% not above 1.0          48      1            0       met
failed streams at 2% not above 1.0          74      59           62      met
most cycles within the bound                18469   18463        18461   met
bound                                       18602   18602        18607
==========================================  ======  ===========  ======  ======

Alternatives
------------

Two other ways to refresh parity before ``GROW`` were measured. The settle
schedule of r021 grows only after a sweep without ``GROW`` changes nothing,
and it ran with rule 1.1. The parity-first schedule of r021 issues a full
``PARITY`` phase after the transfer and before ``GROW`` instead of the fixed
burst. It adds up to ``cap_parity`` = 101 cycles to the last step, so it ran
at a budget of 18,300 cycles, for a bound of 18,603. It ran with rule
1.1-element, before the burst was in the model, and its output prints
``1.1`` for that rule. Its fresh windows and streams were two runs with
``--variant parity-first --budget 18300`` on 10 processes, and neither
output holds a time. The figures are given below, with rule 1.1 at 1% and 2%
for comparison.

============  ===========  =====  ============  ===========  ===========  ========  ========
schedule      rule         rate   flagged       mean sweeps  most cycles  stream    failed
                                                                          windows   streams
                                                                          flagged
============  ===========  =====  ============  ===========  ===========  ========  ========
specified     1.1          1%     0 (0.0%)      5.92         18009        1         0
specified     1.1          2%     37 (3.7%)     8.53         18453        48        62
settle        1.1          1%     221 (22.1%)   10.54        18458        not run   not run
settle        1.1          2%     888 (88.8%)   12.91        18473        not run   not run
parity-first  1.1-element  0.1%   0 (0.0%)      2.93         8142         0         0
parity-first  1.1-element  0.3%   0 (0.0%)      3.79         9547         0         0
parity-first  1.1-element  0.5%   0 (0.0%)      4.41         17888        0         0
parity-first  1.1-element  1%     0 (0.0%)      5.90         18166        1         0
parity-first  1.1-element  2%     27 (2.7%)     8.46         18360        63        67
============  ===========  =====  ============  ===========  ===========  ========  ========

Settle flags far more windows than the specified schedule under rule 1.1,
and it flagged more under release 1.0's rule in r021 too. Parity-first removes the same
flagged windows at 0.5% and 1% as the burst. At 2% it flags fewer fresh
windows (27 against 37, 20 of them flagged by both), but more stream windows
(63 against 48) and fails more streams (67 against 62), and it needs the
smaller budget. The most cycles of its streams were 18366 at 2%. Every
converged window of both alternatives cleared the syndrome.

Not run
-------

- The RTL is checked against this model by the testbench on the case files.
  This run did not simulate the RTL.
- Only d = 25 and the five rates above were run. Other distances were not.
- Of r021's schedule variants only settle (fresh windows at 1% and 2%, under
  rule 1.1) and parity-first (under rule 1.1-element) were run. Settle was
  not run on streams, and parity-first was not run with the burst.
- At 0.1% to 1% no window of 1,000 was flagged under rule 1.1, which bounds
  the flagged share there only roughly.
- With 100 streams a rate the stream failure figures are coarse, and a
  stream is only 10 windows. The closing windows are perfect, with no
  measurement errors.
- The cause of the 37 windows that rule 1.1 flags at 2% was not traced.
- The times of the runs under rule 1.1 and of the parity-first runs were not
  recorded.
