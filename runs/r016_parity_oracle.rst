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
edges, and a cluster that reaches a boundary counts as even. Both decodes
end a window on a sweep that changes no growth count, root or subtree parity
bit. The exact decode does not read the stored ``odd`` bits, so their
changes do not hold it back. The script is ``model/parity_oracle.py``, and
the figures below are its output for 48 fresh windows a rate (``make
growth-study``, which runs it with ``--windows 48 --seed 11``).

======  ======  =======  ===========  ============  ==============  =============
rate    decode  flagged  mean sweeps  most sweeps   most cycles     mean grown
======  ======  =======  ===========  ============  ==============  =============
0.3%    model   0        4.5          13            14,455          111
0.3%    exact   0        3.5          5             5,598           91
0.5%    model   0        4.8          9             10,073          175
0.5%    exact   0        4.1          6             6,750           152
1%      model   0        8.6          14            16,032          479
1%      exact   0        5.1          7             7,998           296
2%      model   0        10.0         14            16,455          1,033
2%      exact   0        6.2          8             9,537           610
======  ======  =======  ===========  ============  ==============  =============

With the script's default of 12 windows a rate (seed 7) the model flagged
one window at 2% after 15 sweeps and 18,525 cycles, while no window of the
exact decode in that set needed more than 7 sweeps or 8,500 cycles. Over
both sets one window in 60 at 2% ran out of the budget. Every decode of
both kinds ended with no odd cluster left.

Cause
-----

The stored ``odd`` bits lag the parity of their clusters. GROW in layer w
reads ``odd`` of layer w, which PARITY last refreshed when the sweep held
that layer. By the schedule, a root's subtree parity reaches it only through
a sweep that runs toward the root, and its ``odd`` reaches the other layers
only through a sweep that runs away from it, so a tree that spans layers on
both sides of its root can grow on stale bits for up to two sweeps. Each
such growth can merge further clusters, which restarts the settling. With
exact parity the same windows grow 13% to 41% fewer vertices and need at
most 8 sweeps and 9,537 cycles against 14 and 16,455, so the lag accounts
for most of the extra sweeps.

Consequence and what was not done
---------------------------------

The lag costs cycles and grows clusters larger than union-find needs. At
2% one window in 60 ran out of the budget. The logical error rate of either
decode was not measured, so the effect of the larger clusters on the
corrections is not known. A decode that grows only on settled parity changes
the schedule of the specification and therefore the architecture. It was not
designed here, and the RTL is unchanged.
