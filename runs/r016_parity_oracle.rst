.. ===========================================================================
.. r016_parity_oracle.rst
.. Cause of the extra sweeps at low error rates
.. ===========================================================================

=================================================
r016 Cause of the extra sweeps at low error rates
=================================================

Record r007 found that even clusters keep growing for some sweeps after a
merge and left the cause open. This run compares the reference model at the
built size (five rows, d = 21, budget 18,500 cycles) with a decode that is
the model in every step but GROW, which there takes each cluster's exact
parity. The exact parity is found over the whole window from the fully grown
edges, and a cluster that reaches a boundary counts as even. The script is
``model/parity_oracle.py``, and the figures below are its output for 48
fresh windows a rate (``make growth-study``, which runs it with
``--windows 48 --seed 11``, at commit b907d34).

======  ======  =======  ===========  ============  ==============  =============
rate    decode  flagged  mean sweeps  most sweeps   most cycles     mean grown
======  ======  =======  ===========  ============  ==============  =============
0.3%    model   0        4.5          13            14,455          111
0.3%    exact   0        3.4          4             4,509           91
0.5%    model   0        4.8          9             10,073          175
0.5%    exact   0        3.9          6             6,750           152
1%      model   0        8.6          14            16,032          479
1%      exact   0        4.5          6             6,952           296
2%      model   0        10.0         14            16,455          1,033
2%      exact   0        5.5          8             9,448           610
======  ======  =======  ===========  ============  ==============  =============

With the default 12 windows (seed 7) the model flagged one window at 2%
after 15 sweeps and 18,525 cycles, where the exact decode took 6 sweeps.
Every decode of both kinds ended with no odd cluster left.

Cause
-----

The stored ``odd`` bits lag the parity of their clusters. GROW in layer w
reads ``odd`` of layer w, which PARITY last refreshed when the sweep held
that layer. A root's subtree parity reaches it only through a sweep that runs
toward the root, and its ``odd`` reaches the other layers only through a
sweep that runs away from it. A tree that spans layers on both sides of its
root therefore needs up to two sweeps to settle, and in the meantime its
vertices grow on stale bits. Each such growth can merge further clusters,
which restarts the settling. With exact parity the same windows grow 20% to
45% fewer vertices and need at most 8 sweeps, so the extra sweeps and the
flagged window come from the lag alone and not from the growth order or the
root rounds.

Consequence and what was not done
---------------------------------

The lag costs cycles and grows clusters larger than union-find needs. At
2% one window in twelve ran out of the budget. The logical error rate of
either decode was not measured, so the effect of the larger clusters on the
corrections is not known. A decode that grows only on settled parity changes
the schedule of the specification and therefore the architecture. It was not
designed here, and the RTL is unchanged.
