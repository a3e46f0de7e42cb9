.. ===========================================================================
.. r007_model_growth.rst
.. Sweep counts of the reference model at low error rates
.. ===========================================================================

=================================================
r007 Sweep counts of the model at low error rates
=================================================

The reference model decoded twelve random windows at d = 25 (six-row mesh)
at each error rate below, with data and measurement errors at the same rate.

=====  =======  ================================================  ==============
rate   flagged  sweeps                                            longest count
=====  =======  ================================================  ==============
0.3%   1        11, 4, 4, 11, 4, 4, 4, 4, 4, 4, 4, 14              18,427
0.5%   1        4, 10, 6, 6, 8, 14, 6, 7, 4, 8, 4, 4               18,444
1%     0        8, 12, 10, 7, 5, 13, 9, 11, 13, 12, 12, 9          16,904
2%     0        12, 10, 10, 12, 12, 12, 9, 12, 8, 12, 9, 9         16,232
=====  =======  ================================================  ==============

Even clusters keep growing for some sweeps. A vertex grows on its ``odd``
bit, which is refreshed only while its parent is held, so after a merge the
bits of the layers not yet visited stay set until the parity of the new tree
has settled. In one 0.5% window no tree was odd after sweep 3, yet the set
``odd`` bits rose from 22 to 636 and the window was flagged after 14 sweeps.

A variant that clears ``odd`` whenever a vertex takes a new root gave the
same sweep counts at every rate, so the stale bits do not come from the root
change alone. The cause is open and the weakness is listed in the README.
Independent events at 10% also leave 5,000 to 5,350 of 7,488 vertices
ungrown, so the bench's power window uses a window with an event at every
vertex, in which every vertex grows.
