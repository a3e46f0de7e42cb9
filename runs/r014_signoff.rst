.. ===========================================================================
.. r014_signoff.rst
.. Whole sign-off runs of the tile and the top
.. ===========================================================================

================================================
r014 Whole sign-off runs of the tile and the top
================================================

The sign-off command ran whole on the tile and then on the top, on the
layouts of r011 and r012, and the project's own checks ran on the results.
The top's final run is on the layout rebuilt at commit 782a85b,
whose only change is the names of the SRAM clock delay cells (below).

Verdicts
--------

The tile's second whole run ends as below. The first failed only on pending
rows with nothing under them and on the 16 scan lockup latches, which were
then listed by name.

::

  SIGNOFF PASS ufd_tile: 26 passed; not applicable: frozen, macros,
  antenna, rebuilt, levels, goals, faults, record

The top's first whole run failed on two points. The tiles' scan inputs,
which the RTL ties low and the stitch drives, differed from the RTL at 128
macro inputs. They are held at 0 for the comparison, as the tiles ignore
them with ``scan_en`` low. The configuration then counted each SRAM at the
3 mW of the specification. The top's run on the final layout ends as
below.

::

  SIGNOFF OPEN ufd_mesh (not signed off): 29 passed; open: mutants;
  not applicable: frozen, antenna, rebuilt, faults

The mutant draw over all modules of the top stays at 24 of 30 (80%, bar
85%), so the top is open and not signed off. Five survivors lie in
elements of mesh columns 12 to 15, which are never active at d = 21 or
below, and one holds the tile's drain flag, which changes drain data only
while ``cor_valid`` is low. The tile's own draw catches 27 of 30 and 19 of
20.

Figures
-------

The main figures of both runs are below.

====================================  ====================  ====================
figure                                tile                  top
====================================  ====================  ====================
setup slack at SS                     +29.3 ps              +72.2 ps
hold slack at FF                      +10.9 ps              +14.1 ps
clock latency, mean at SS             189.7 ps              417.1 ps
clock skew                            35.6 ps               69.1 ps
power in the window, TT               1.80 mW               64.5 mW
static drop, VDD and VSS              0.172%, 0.142%        0.912%, 1.869%
drop limit of the level               0.48%                 1.92%
DRC, router violations                0, 0                  0, 0
coverage, lines and branches          100%, 100%            100%, 100%
mutants, all and control              27 / 30, 19 / 20      24 / 30, 16 / 20
placed cells                          28,510                13,014
====================================  ====================  ====================

The top's power holds 8 x 1.80 mW of tiles from the tile's own run and 16
x 3 mW of SRAMs. The drop of the top is worst on VSS at the clock buffer of
the east flank's lowest SRAM pair, 1.869% against 1.92%, so the top keeps
0.05 points of margin.

Own checks
----------

The project's own checks read both runs' netlists, parasitics and IR
results. Their figures are below.

===============================  ==========================================  ========
check                            figure                                      result
===============================  ==========================================  ========
flat timing, func at SS          setup +32.4 ps, hold +22.6 ps               pass
flat timing, func at FF          hold +10.9 ps                               pass
flat timing, shift at SS and FF  setup +649.9 ps, hold +22.6 / +10.9 ps      pass
clock insertion, flat, SS        482.3 ps, skew 82.7 ps                      pass
SLVT share of all cells          9.5% (22,864 of 241,094)                    pass
utilization                      tile 58.0%, top 47.6% flat                  top miss
combined drop at 1.25 x peak     VDD 1.140%, VSS 2.336%                      pass
===============================  ==========================================  ========

The insertion splits into 245.8 ps from the clock port to the tile clock
pins against 287.5 ps budgeted with the derate, and 199.1 ps inside the
tile against 278.2 ps. The SRAMs arrive 9.1 ps ahead of the tile registers
on average.

A first run of the combined drop check refused the top's voltage file at a
line with seven fields. The clock tree stage had named its SRAM delay cells
after a key with a comma in it (``clk_delay_sram_0,0``), and that name
splits a CSV row. The names are now ``clk_delay_sram_r0_c0`` and so on. A
rebuild gave the same timing report to the last digit.

The combined drop is worst at the top's own SRAM clock buffer (13.08 mV of
the top's drop on VSS, times 1.25). Over a tile, the worst is 1.378% at
u_tile_r3_c0. The top's voltage file gives one node for each tile, so the
spread of the top's drop across a tile's outline is not seen.

The DRC deck ran on 168 of the top's 840 windows and 36 of the tile's 63,
as the command draws them, and found nothing beyond the rule classes that
stock blocks break. The SRAM has no layout in the kit, so LVS takes it as its
LEF pins and the tile is traced to its pins at the top.

Report excerpts
---------------

The check lines of the tile's second whole run are below, without their
times.

::

  N/A   frozen       the configuration freezes nothing
  PASS  lock         2 of 2 items passed
  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   antenna      the kit has no antenna rules
  N/A   macros       the layout holds no macro
  PASS  placement    4 of 4 items passed
  PASS  grid         7 of 7 items passed
  PASS  size         2 of 2 items passed
  PASS  structure    7 of 7 items passed
  PASS  design       14 of 14 items passed
  PASS  parasitics   3 of 3 items passed
  PASS  electrical   13 of 13 items passed
  PASS  slack        30 of 30 items passed
  PASS  corners      11 of 11 items passed
  PASS  crossings    2 of 2 items passed
  PASS  equiv        5 of 5 items passed
  PASS  lvs          7 of 7 items passed
  PASS  routing      6 of 6 items passed
  PASS  rtl          5 of 5 items passed
  PASS  exceptions   3 of 3 items passed
  PASS  clocks       10 of 10 items passed
  PASS  constrained  19 of 19 items passed
  PASS  sdc          20 of 20 items passed
  PASS  coverage     3 of 3 items passed
  PASS  bench        15 of 15 items passed
  PASS  drc          3 of 3 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  power        3 of 3 items passed
  PASS  mutants      2 of 2 items passed
  PASS  ir           2 of 2 items passed
  N/A   levels       no macro is a hardened block with a gds and no netlist
  N/A   goals        no [[goal]] has a bound
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       16 figures were written to runs/signoff.csv, not compared

The check lines of the top's final whole run are below.

::

  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed
  N/A   frozen       the configuration freezes nothing
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed
  PASS  size         2 of 2 items passed
  PASS  structure    7 of 7 items passed
  PASS  design       14 of 14 items passed
  PASS  grid         7 of 7 items passed
  PASS  equiv        6 of 6 items passed
  PASS  parasitics   3 of 3 items passed
  PASS  electrical   13 of 13 items passed
  PASS  crossings    6 of 6 items passed
  PASS  slack        36 of 36 items passed
  PASS  corners      11 of 11 items passed
  PASS  macros       11 of 11 items passed
  PASS  rtl          6 of 6 items passed
  PASS  clocks       16 of 16 items passed
  PASS  constrained  19 of 19 items passed
  PASS  exceptions   3 of 3 items passed
  PASS  sdc          23 of 23 items passed
  PASS  lvs          7 of 7 items passed
  PASS  bench        16 of 16 items passed
  PASS  routing      6 of 6 items passed
  PASS  coverage     4 of 4 items passed
  PASS  power        4 of 4 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  ir           2 of 2 items passed
  PASS  drc          3 of 3 items passed
  OPEN  mutants      1 of 2 items passed
  PASS  levels       1 of 1 items passed
  PASS  goals        2 of 2 items passed
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       19 of 19 items passed
