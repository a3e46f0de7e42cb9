.. ===========================================================================
.. r044_hold_repair.rst
.. Hold repair of the tile without padding
.. ===========================================================================

============================================
r044 Hold repair of the tile without padding
============================================

The tile of release 1.2 holds 719 hold buffers, 606 of them on scan chain
data (``make hold-classes``, r042). This record traces why the repair
keeps inserting buffers and gives the trial layouts that led to the
settings of commit d6fb4a1. The trials were built in a working copy on
eight threads from the placed tile of release 1.2, and each was judged by
``make hold-classes`` and, where named, by ``signoff run --only
slack,electrical``.

Cause
-----

The repair runs four times after the tree and once more on global
routes, each time with a 12 ps margin at SS and FF together. Its logs
show where the buffers went. On global routes it found 32 ends under the
margin, the worst at +6.2 ps and none under 0, and inserted 222 buffers.
After the tree its third call found 27 ends, the worst at +6.3 ps, and
inserted 19, and the ECO of r023 drew 277 buffers for one end 0.6 ps
under its margin. The router's hold repair keeps slack in hand at ends
that already meet the margin, so every call pads ends near the margin as
well as the ones under it. No setup limit, unreachable pin or corner stood
in its way: the ends were chain links whose slack the next call found
above the margin. The router has an option that keeps nothing in hand at
ends that meet the margin, which the flow now passes to every hold repair
of both levels through a hook (tools/README.rst).

The margins were then set from what they cover. The ECO on extracted
wires keeps 6 ps for flat timing, which reads hold inside a tile 4 to
6 ps worse than the tile alone. The repairs on estimates need that and
what extraction takes from hold after them, which was 2.4 ps with a
margin of 8, 3.0 ps with 12 and 4.1 ps with 10 in the trials below, so
10 ps.

Trials
------

The table below gives the trials in order. Setup and hold are the flow's
own reading after the ECO at SS and FF.

========================================  =======  ======  ======  =========================
trial                                     hold     setup   hold    sign-off
                                          buffers  (ps)    FF      slack, electrical
========================================  =======  ======  ======  =========================
release 1.2 (r042)                        719      +7.9    +12.0   setup +39.1, hold +11.6
option, margin 12                         488      +3.8    +9.0
option, margin 8                          270      +2.9    +6.2
option, margin 9                          364      +8.0    +7.8
option, margin 10                         370      +2.0    +7.4    setup +19.4, hold +6.6
option, margin 10, global-route setup     420      +10.8   +7.4    setup +39.0, hold +7.0
margin 15
========================================  =======  ======  ======  =========================

The fourth trial failed. Sign-off read +19.4 ps on register paths inside
the elements (``g_row[4].g_col[4].u_pe.w_parent[2]`` to
``g_row[5].g_col[3].u_pe.w_parent[0]``), where release 1.2 had read
+39.1 ps on an output port. The flow read those paths at +7.7 ps. In
release 1.2 the repair on global routes had run, because setup stood at
-0.8 ps there, and it resized 4,975 cells, which lifted the register
paths. In the trial setup stood at +2.3 ps on global routes, so that
repair never ran. The flow reads the register paths only 12 ps below
sign-off but the ports 31 ps below (r043), so a flow that brings both to
the same slack leaves the register paths as sign-off's worst. The repair
on global routes now runs whenever setup is under 15 ps and aims at
15 ps, which took the register paths above +20 ps in the flow and the
tile's sign-off setup back to +39.0 ps, on ``scan_out[0]``.

Classes
-------

The hold buffers of the last trial by class, against release 1.2, are
listed below.

================================  ===========  ===========
class                             release 1.2  last trial
================================  ===========  ===========
tile inputs                       75           11
tile outputs                      29           4
scan shift paths                  613          405
other register to register        2            0
total                             719          420
================================  ===========  ===========

The repair on global routes now finds 35 ends under the margin and
inserts 34 buffers, where release 1.2's found 32 and inserted 222.
