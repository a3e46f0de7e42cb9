.. ===========================================================================
.. r019_top_grid.rst
.. Top grid and SRAM clock buffers after reading the top's drop map
.. ===========================================================================

==============================================================
r019 Top grid and SRAM clock buffers from the top's drop map
==============================================================

Cause
-----

The sign-off run of r018 read the top's worst drop on both nets at the
same cell, the SRAM clock buffer ``clk_sram_r3_c1``: 13.08 mV (1.869%) on
VSS and 6.39 mV (0.912%) on VDD. Its voltage files and the databases of
the top's placement and clock tree stages showed two causes.

- The flow put each flank buffer at the middle of its SRAM pair's clock
  pins and left it to legalization. For the east pair of row 3 the rows of
  the flank gap there were crowded with repair buffers (42 load_slew,
  max_length and rebuffer cells in 11 um of gap after placement), and
  legalization moved the buffer 20 um down to the foot of the gap, in the
  logic strip. The strip's last M5 straps before the flank's halo are a VDD
  strap 2.0 um from it and a VSS strap 4.7 um from it, so its VSS current
  ran 4.7 um along the M1 and M2 rails. The west buffer of the same row
  had been pushed into the strip between two straps and read 5.83 mV in
  the flow's own analysis, against 9.25 mV for the east one.
- The next worst nodes were the four corner SRAMs. The 5 x 7 bump array
  puts VDD on all four corners, so a corner SRAM lies about 50 um from a
  VSS bump, and M9 and M8 (1.6 um straps, a pair every 10 um) carried that
  current. The sign-off command counts 0.401 ohm a square on both layers.

Changes (commit 4b26f7d)
------------------------

- The clock tree stage holds each flank buffer on the free stretch of a
  row nearest to its place, within 5 um, before legalization, so that the
  cells in its way move instead. All eight stand at their pairs' middles,
  in flank gaps that carry M5 straps of both nets.
- M8 and M9 carry a VSS and a VDD strap every 5 um, 1.4 um wide. At 1.6 um
  the 0.9 um between straps broke the router's rule for straps wider than
  1 um (227 spacing markers in a trial); 1.4 um keeps the 1.0 um that the
  rule asks. Each bump landing crosses three straps of its net, so the
  feed points rose from 36 and 34 to 54 and 51, and signoff/ufd_mesh.power.toml
  was renewed from the grid stage.

The trials were judged with the flow's own static analysis of the routed
top (tiles at 1.80 mW, SRAMs at 3 mW, cells at the timer's default
activity): 1.321% VSS and 0.842% VDD before, 1.155% and 0.789% with the
buffers held, 0.664% and 0.565% with both changes.

Results
-------

The top was rebuilt from its floorplan in the working build of commit
4b26f7d, and the sign-off
command ran on it with ``--record``, which renewed the top's rows of
runs/signoff.csv. The tile was not changed; its layout and sign-off run are
those of r018.

::

  SIGNOFF OPEN ufd_mesh (not signed off): 28 passed; open: mutants;
  not applicable: frozen, antenna, rebuilt, faults, record

=================================  ====================  ====================
figure                             r018                  r019
=================================  ====================  ====================
setup at SS, sign-off              +72.2 ps              +76.6 ps
hold at FF, sign-off               +14.1 ps              +14.1 ps
static drop, VDD                   0.912%                0.532%
static drop, VSS                   1.869%                0.721%
worst VSS node                     clk_sram_r3_c1        clk_sram_r0_c1
power in the window, TT            64.48 mW              64.53 mW
top standard cells                 13,014                13,818
top cell area                      1,848.7 um2           1,909.5 um2
wire length                        360,403 um            353,998 um
DRC, router violations             pass, 0               pass, 0
mutants, all and control           24 / 30, 16 / 20      24 / 30, 16 / 20
=================================  ====================  ====================

The drop limit of the top is 1.92%, so its margin grew from 0.05 to 1.20
points. The flow's own figures on extracted wires are +71.1 ps of setup at
SS and +14.3 ps of hold at FF. The top has 804 more cells, and its hold
buffers rose from 2,127 to 2,908; the cause of that rise was not traced.

The project's own checks on the new layouts gave the figures below.

=================================  ============================  ============================
check                              r018                          r019
=================================  ============================  ============================
flat setup, SS, func               +32.4 ps                      +32.4 ps
flat hold, SS and FF               +22.6 ps and +10.9 ps         +22.6 ps and +10.9 ps
clock insertion, flat              482.3 ps, skew 82.7 ps        482.6 ps, skew 83.8 ps
SLVT share                         9.48%                         9.45%
combined drop, VDD                 1.243% at tile r2_c0          0.880% at tile r2_c0
combined drop, VSS                 2.336% at the top's cells     1.074% at tile r0_c0
utilization, top flat              47.61% (miss)                 47.61% (miss)
scan shift, tile and top           pass                          pass
four-state reset                   pass                          pass
=================================  ============================  ============================

The insertion splits into 242.6 ps from the clock port to the tile clock
pins and 199.1 ps inside the tile. The top's own registers arrive at 455.0
ps on average and the tiles' at 431.7 ps; the SRAMs arrive 3.2 ps ahead of
the tile registers on average. The sign-off run gives 422.6 ps as the mean
arrival at the top's port registers (417.1 ps in r018).

Report excerpts
---------------

The check lines of the top's run, without their times, and its drop items.

::

  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed
  N/A   frozen       the configuration freezes nothing
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed
  PASS  size         2 of 2 items passed
  PASS  structure    7 of 7 items passed
  PASS  design       14 of 14 items passed
  PASS  crossings    6 of 6 items passed
  PASS  equiv        6 of 6 items passed
  PASS  parasitics   3 of 3 items passed
  PASS  electrical   13 of 13 items passed
  PASS  slack        36 of 36 items passed
  PASS  corners      11 of 11 items passed
  PASS  rtl          6 of 6 items passed
  PASS  grid         7 of 7 items passed
  PASS  macros       11 of 11 items passed
  PASS  constrained  19 of 19 items passed
  PASS  clocks       16 of 16 items passed
  PASS  exceptions   3 of 3 items passed
  PASS  sdc          23 of 23 items passed
  PASS  lvs          7 of 7 items passed
  PASS  routing      6 of 6 items passed
  PASS  bench        16 of 16 items passed
  PASS  power        4 of 4 items passed
  PASS  coverage     4 of 4 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  ir           2 of 2 items passed
  PASS  drc          3 of 3 items passed
  OPEN  mutants      1 of 2 items passed
  PASS  levels       1 of 1 items passed
  PASS  goals        2 of 2 items passed
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       17 figures were written to runs/signoff.csv, not compared

::

  ir/drop/VDD: 0.532 % (at most 1.92), 3.72 mV at clk_sram_r2_c0 (21.222, 151.47)
  ir/drop/VSS: 0.72057 % (at most 1.92), 5.04 mV at clk_sram_r0_c1 (213.516, 323.46)
  drc/gds/wires: 0 wires, vias or pins of the database are missing from the GDS
  drc/gds/cells: 0 cells differ between the GDS and the database
  drc/deck: ran 258 rules; markers in build/signoff/ufd_mesh/drc/violations.txt

The rule deck ran on 168 of the die's 840 windows, as the command draws
them, and its 269,664 markers lie in 15 rule classes that stock blocks
break too, which the command does not judge.
