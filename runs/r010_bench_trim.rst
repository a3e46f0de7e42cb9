.. ===========================================================================
.. r010_bench_trim.rst
.. Bench cases cut under the run-time aim
.. ===========================================================================

=========================================
r010 Bench cases cut under the run time
=========================================

The bench of r008 took 41 s of runs, over the 40 s that gate simulation and
mutants repeat. The case generator was reworked: the single run now puts one
error on each of the 441 qubits at d = 21 (non-adjacent within a round, two
windows), the low-rate runs carry a few far-apart single errors that decode
in two sweeps, the random run is one window whose rate rises from 1% to 3%,
and the ring run's register tests run while its last window decodes. CI ran
in a clean checkout of commit 811b16f in 18.8 minutes.

==============================  ========  ========
figure                          r008      r010
==============================  ========  ========
bench items passed              16 of 16  16 of 16
run time of the 12 runs         41 s      31 s
qubits with a single error      some      441 of 441
mutants caught, all             24 of 30  24 of 30
mutants caught, control         16 of 20  16 of 20
round interval, cycles          800       800
latency, cycles                 12,802    12,802
==============================  ========  ========

The control draw keeps a survivor in the growth counter of an active element
(its high bit stuck at 0), which needs a case in which every active element
grows to 2.
