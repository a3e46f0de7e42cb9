.. ===========================================================================
.. r025_signoff_rows6.rst
.. Sign-off of the six-row layouts and the balance of the top's clock
.. ===========================================================================

==================================================================
r025 Sign-off of the six-row layouts and the top's clock balance
==================================================================

The sign-off command and the project's own checks ran three times on the
six-row layouts in the working build, and each run decided a change.

First run (commit 0667aa0)
--------------------------

Both levels passed every technical check. The tile failed only its
``record`` item, because every main figure had moved with the sixth row,
and the top failed ``levels`` (it reads the tile's verdict) and ``record``,
with the mutant draw open. Flat timing missed hold at SS::

  MISS  func SS hold WNS -18.0 ps   s_axis_syn_tdata[26] to u_ingress.data_q[26], 18 ends

The top's own run counts port budgets from the mean arrival at the top's
registers, and flat timing from the mean of all registers, which the tiles'
registers set. On extracted wires the top's registers arrived 81 ps after
the tiles' registers (518.0 against 437.1 ps, SS, derated), and the SRAM
pairs of tile rows 0 and 1 up to 44 ps after them, although the clock tree
stage had balanced them within 8 ps on placement estimates. The top's tree
runs through the south strip, which is 17 um tall at six rows and crowded,
and its routed wires are slower than the estimate with M5 wires.

Change (commit 1d4f98c): the route stage reads each branch on global-route
wires and removes the last delay cell of a branch that arrives more than
8 ps late. Six delay cells left.

Second run (commit 1d4f98c)
---------------------------

The top's registers now led the tiles' registers by 41 ps on extracted
wires, because global-route wires read the top's tree later than
extraction does. Flat timing missed hold at FF on the scan outputs::

  MISS  func FF hold WNS -4.5 ps   u_ring_node.cfg_budget[11] to scan_out[0], 7 ends

Change (commit bc63180): the ECO stage puts one delay cell back in front of
the top's tree where its registers lead by more than half a cell on
extracted wires. The top's registers then stood 5.9 ps before the tiles'.
The hold changes of r023 (commit dbb406b) followed before the third run.

Third run (commit dbb406b)
--------------------------

The tile's run was made with ``--record`` and ended in SIGNOFF PASS, and
the top's, also recorded, in SIGNOFF OPEN with the mutant draw over all
modules as the only open item::

  SIGNOFF PASS ufd_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
  SIGNOFF OPEN ufd_mesh (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, faults, record

Flat timing still missed hold at FF by 0.1 ps at ``m_axis_cor_tuser``. At
FF the tiles' latest registers arrive 33.7 ps after the top's registers,
which the top's own constraints cannot see. Change (commit 869edd7): the
ECO stage measures that lead at FF and holds the core clock's outputs for
it in both modes, which added 24 hold buffers. A sign-off run of the new
top with ``--only parasitics`` gave flat timing its wires, and flat timing
passed. The other checks of the new top ran in r026.

Figures
-------

The figures of the three runs are listed below. The flat timing of the
third column is that of the top of commit 869edd7.

=================================  ==============  ==============  ==============
figure                             0667aa0         1d4f98c         dbb406b
=================================  ==============  ==============  ==============
tile setup at SS, sign-off         +32.3 ps        (same tile)     +27.6 ps
tile hold at FF, sign-off          +5.7 ps         (same tile)     +11.9 ps
top setup at SS, sign-off          +52.5 ps        +92.2 ps        +113.0 ps
top hold at FF, sign-off           +13.6 ps        +13.5 ps        +14.5 ps
flat setup at SS                   +35.0 ps        +35.0 ps        +20.8 ps
flat hold at SS                    -18.0 ps        +27.8 ps        +29.8 ps
flat hold at FF                    +1.4 ps         -4.5 ps         +11.9 ps
clock insertion, flat at SS        535.9 ps        444.5 ps        447.4 ps
tile drop, VDD and VSS             0.257%, 0.274%  (same tile)     0.228%, 0.231%
top drop, VDD and VSS              0.659%, 0.930%  not kept        0.641%, 0.925%
combined drop, VDD and VSS         1.103%, 1.416%  1.103%, 1.415%  1.038%, 1.356%
tile power in the window, TT       2.10 mW         (same tile)     2.11 mW
top power in the window, TT        67.3 mW         67.2 mW         66.8 mW
top standard cells                 15,428          15,057          12,372
mutants, all and control (top)     24/30, 16/20    24/30, 16/20    24/30, 16/20
=================================  ==============  ==============  ==============

The power window moved from 23,316 to 30,458 ns in the first run to 582 to
7,724 ns in the second and third, which used the bench of r022 that sends
the workload's power window first; its length is the same. The top's drop
figures of the second run were not kept. SLVT share was 8.2% to 8.7% and
the flat utilization of the top 52.0% in every run.

Not run here
------------

The whole sign-off of the top of commit 869edd7 and a clean rebuild ran in
r026. The drop maps in the specification come from the first run.
