.. ===========================================================================
.. r004_bench_rows6.rst
.. First run of the bench through the sign-off command
.. ===========================================================================

=================================
r004 First run of the full bench
=================================

The bench was run by the sign-off command (``--only design,bench``) on the
six-row RTL. Design passed with 14 of 14 items and the bench with 12 of 16.
The failing runs were the lines below.

::

  fail run/test=budget: window 0 frame beat 0: got 0000000000095900, expected 0000000000027900
  fail run/test=core_reset: window 0 frame beat 0: got 00000000000c5900, expected 0000000000045500
  fail run/test=ring_reset: s_axis_syn_tready is 1 in a reset
  fail run/test=small: window 0 frame beat 0: got 0000000000065900, expected 0000000000034300
  note: the runs took 105 s in all; over 40 s makes gatesim and mutants slow

In the three header failures the window ran at the reset default distance
or budget, so the ring write that the case file assumed had not reached the
window's snapshot. The ring-reset failure is a bench expectation that the
interface no longer states: a ring reset alone does not lower ``tready``.
The workload reported a round interval of 800 cycles and a latency of
14,561 cycles. The Verilator build took 9 minutes and the runs 105 s, so
the runs are to be cut to fit the 40 s that gate simulation and mutants
repeat.
