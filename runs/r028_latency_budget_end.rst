.. ===========================================================================
.. r028_latency_budget_end.rst
.. Latency at the end of the sweep budget
.. ===========================================================================

===========================================
r028 Latency at the end of the sweep budget
===========================================

The latency bound of 19,194 cycles at d = 25 and the largest budget was
derived from the RTL (specification, section 6.3), and no run took a window
to the end of the budget. Random windows did not reach it: of 15,000 fresh
windows of the reference model at 0.3% to 3%, 853 were flagged, the longest
at 18,469 cycles, because the steps near the end of the budget were 54 to
111 cycles long.

The ``budget_end`` case of commit 519f45d is built for it. An odd cluster
laid every other site along a serpentine path in layer 17 grows down one
layer every two sweeps, and each new bottom layer brings a least root that
must cross the whole path, so every other sweep has a step at both caps.
Two smaller paths (layers 7 and 1) and a defect pair (layer 9) lengthen
earlier steps, placed by a search of the model so that a capped step starts
at count 18,399. The model flags the window after 12 sweeps at 18,597
cycles. The other twelve case files did not change.

``make latency-check`` ran the bench with ``+test=budget_end`` on the RTL.

::

  latency_check PASS: 19190 cycles against a limit of 19200 (budget_end run, 2 s)

The phases were split by the sequencer's state in a scratch run and are
listed below against the derivation.

=======================================================  ==========  ========
phase                                                    derived     measured
=======================================================  ==========  ========
round buffer, delivery and window start                  3           3
``CLEAR`` and expansion                                  481         481
two ``LOAD`` commands                                    84          84
sweeps while the budget holds                            18,399      18,399
last step at the caps                                    198         198
sweep end, ``COMMIT`` and 3 ``NOP``                      4           0
drain and frame                                          25          25
total                                                    19,194      19,190
=======================================================  ==========  ========

The capped step is not the last of its sweep, so the sequencer finds the
budget spent after it and goes to the drain without the sweep end. A search
of 2,744 further variants found no window whose capped step at the last
count also ends a sweep, so those 4 cycles stay derived. The sweep end after
a spent budget is run only at a small budget, by the bench's ``budget``
run.

``make test-latency-check`` showed the check refusing a limit of 19,000, a
run that prints no latency figure and a run that cannot start. A wrong copy
of the case (12 sweeps changed to 11 in the header and the status word)
failed the bench on frame beat 0 and on the status read. The twelve runs of
the sign-off bench passed unchanged in 31.2 s.

Open: the frame of this window matches the model but does not clear the
syndrome, as about half of the flagged frames in r021 do, and the bench
checks that only for converged windows. The latency goal of the sign-off
command reads the workload run, so this figure is held by the project's own
check alone.
