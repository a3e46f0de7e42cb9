.. ===========================================================================
.. r032_layouts_1_1.rst
.. Layouts and sign-off of release 1.1 in the working build
.. ===========================================================================

==============================================================
r032 Layouts and sign-off of release 1.1 in the working build
==============================================================

Both levels were rebuilt in the working build from the RTL of release 1.1
(commit 9721746) with the floorplan rules of release 1.0, 58% starting
utilization for the tile and 52% flat for the top. The tile was signed off
with ``--record``. The top's sign-off was run in part four times while an
ECO of its clock leaves was brought within the slew limit (commit f378c50),
and flat timing, clock insertion and the SLVT share ran on the last pair.
After two more ECO steps (commit b5a7f78) both levels were built again on a
new machine with an empty build folder, the sign-off command ran in full at
both levels with ``--record``, and every flat check ran. Every
table compares with release 1.0 (r029). Where r029 does not list a figure,
the release 1.0 column takes it from r025, r026 or r027, whose layouts
r029 rebuilt byte for byte, or from the specification, section 10.

Tile
----

The tile synthesized to 30,350 cells against 29,061 in release 1.0. The
cells come from the O-layer parity logic, the wider multiplexer of the link
word and the unclaimed-root gating of the expansion records. The flow was
not changed, so at the same 58% the die grew to 7,131.9 um2, above the goal
of 6,881 um2 that the lock now holds. The goal stands open in
signoff/pending with that cause.

The sign-off command ran on the tile with ``--record``, wrote 16 figures to
runs/signoff.csv and ended as below.

::

  OPEN  goals        0 of 1 items passed, 0 s
          fail die_area_um2: 7131.9 (at most 6881) [open: ...]
  SIGNOFF OPEN ufd_tile (not signed off): 26 passed; open: goals; not
  applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Every technical check passed, among them DRC, LVS and gate simulation
(24 of 24 items). The tile's own mutant draws caught 29 of 30 over all modules
and 18 of 20 in the control draw. The drop in that run read the feed points
of release 1.0's grids, which still lay on the tile's straps, and gave 0.195%
VDD and 0.197% VSS (0.192% and 0.200% with the east column's points). The
points were renewed (commit 8613675), and runs with ``--only ir`` gave the
figures in the table below, 234 VDD and 238 VSS points in the west column
and 221 and 252 in the east.

The figures of both releases are listed below. The flow's figures are those
of build/ufd_tile/reports/final.rpt and floorplan.rpt, and the others are
the sign-off command's. Hold buffers are the instances named ``hold<N>`` in
the routed netlist, which is how the hold classes script counts them.

====================================  =========================  =========================
figure                                release 1.0 (r029)         release 1.1
====================================  =========================  =========================
die                                   95.796 x 71.820 um         97.470 x 73.170 um
die area                              6,880.1 um2                7,131.9 um2
core                                  93.636 x 69.660 um         95.310 x 71.010 um
core area                             6,522.7 um2                6,768.0 um2
synthesized cells                     29,061                     30,350
cell area at the floorplan            3,782.8 um2                3,919.8 um2
placed cell area                      4,483.2 um2                4,668.0 um2
cells without taps or fill, routed    32,714                     34,370
setup at SS, flow                     not recorded               +7.9 ps
hold at FF, flow                      not recorded               +12.0 ps
setup at SS, sign-off                 +27.6 ps                   +39.1 ps
hold at FF, sign-off                  +11.9 ps                   +11.6 ps
SLVT share of the tile's cells        not recorded               10.6%
power (TT, window)                    2.11 mW                    2.28 mW
clock insertion at slow, flow         not recorded               230.5 ps (budget 265 ps)
clock slew at TT, sign-off            not recorded               33.3 ps (limit 60 ps)
hold buffers                          629                        719
drop, west feed points                0.228% VDD, 0.231% VSS     0.195% VDD, 0.196% VSS
drop, east feed points                0.224% VDD, 0.233% VSS     0.194% VDD, 0.199% VSS
router markers                        0                          0
verdict                               PASS, 27 passed            OPEN on goals, 26 passed
====================================  =========================  =========================

The flow's worst setup path and the sign-off command's are the same output
path, from ``g_row[4].g_col[7]`` ``w_parent[2]`` to ``inner_out[74]``. The
flow reads +7.9 ps and sign-off +39.1 ps on it, and the difference was not
traced.

Clock skew of the element array
-------------------------------

The tile's worst setup paths inside the element array were timed after the
tree with the router's timer, on copies of the final database and the
extracted wires, under the flow's constraints with their 5% derates. The
worst is the root compare from the ``link_root`` of element (4, 3) to
``w_parent[0]`` of (3, 2), at +21.0 ps on the flow's wires and +28.6 ps on
the sign-off command's SS wires. The tile's WNS (+7.9 ps) stays on the
output ports.

On each of the 30 worst paths the capture clock arrives 15 to 52 ps before
the launch clock. Launch and capture share only the clock port and the root
buffer, which fans out 13 ways, so the reconvergence credit is 8.3 ps on
every path. The timer's late and early arrivals on the unshared part of the
tree, about 190 ps on each side, make up the difference. The split is
listed below in ps.

=================================  ==============  ==============
part of launch less capture        worst path      30 worst paths
=================================  ==============  ==============
nominal tree                       -15.1           -23.6 to +19.0
5% derates                         +19.2           +18.7 to +20.3
minimum and maximum pin load       +19.1           +13.5 to +19.5
total                              +23.2           +15.4 to +51.8
=================================  ==============  ==============

The pin-load part arises because ASAP7 gives each input pin a range of
capacitance, and the timer takes the largest for late arrivals and the
smallest for early ones. The tree builder balances nominal arrivals only,
within its 30 ps bound. Repair after the tree runs with a 15 ps setup
margin, propagated clocks and the derates, so it sees the derated skew and
buys it back on the data paths, and the ECO on extracted wires repairs what
falls below 5 ps. No useful skew is applied, and nothing in the clock plan
changed in this release. Without the derates the worst path has +89.6 ps.

The ten worst hold paths of the array at FF are scan hops within an element
or to its neighbor, at +11.9 to +12.4 ps.

Issue 14 quotes release 1.0's worst path as the root compare from
``g_row[2].g_col[5]`` to ``g_row[1].g_col[4]``, at +8.8 ps in the flow's
final report, with clock arrivals of 214.2 ps at launch and 177.9 ps at
capture. Release 1.0's database was not timed again, so the two releases
were not compared path by path.

Top
---

The top was built from the same RTL at 52% flat. The tiles' larger cell area
widened the core from 241.97 to 248.24 um, while the flank of eight SRAMs
still sets its height. The die, 86,124.8 um2, is above the goal of 83,989
um2 that the lock now holds for the top, and the goal stands open in
signoff/pending.

Four tops were built. The first three (commits 9721746 to f378c50) brought
the clock slew of the ingress registers under its limit and are described in
the next section. The fourth (commit b5a7f78) adds two ECO steps for the
flat hold and insertion misses of the third, described after it. It was
built on a new machine with an empty build folder, together with the tile
above, which came out with the same flow figures. The sign-off command ran
on it in full with ``--record``. That run's power and drop items do not
count: it started before the tile's own run had ended, so the tiles counted
0 mW, and the committed bump points still held release 1.0's outline, so
the drop check stopped. Runs of ``levels,power,ir`` and of ``ir`` alone gave
those figures after the bump points had been renewed (commit 8613675).

After the tree's repair the flow's worst setup path stood at -60.7 ps at
global route, from the sequencer's ``decode_distance_q`` to the tiles'
``cfg_distance`` inputs. Repair at global route, routing and the ECO closed
it, to +46.4 ps at SS and +15.2 ps of hold at FF on extracted wires. Global
routing left 268 gcell edges over their adjusted capacity by 315 tracks in
all, at the south edge under the port pins, with no edge over its physical
capacity, and detailed routing ended with no marker.

The figures of both releases are listed below. Release 1.0's flow figures
of the top were not kept in its records.

====================================  =========================  =========================
figure                                release 1.0 (r029)         release 1.1, b5a7f78
====================================  =========================  =========================
die                                   246.29 x 341.01 um         252.558 x 341.010 um
die area                              83,989 um2                 86,124.8 um2
core                                  241.97 x 336.69 um         248.238 x 336.690 um
flat utilization at the floorplan     52.01%                     52.00%
top synthesized cells                 5,051                      5,011
top standard cells, routed            12,396                     13,845
placed cell area                      1,852.2 um2                2,044.6 um2
setup at SS, flow                     not recorded               +46.4 ps
hold at FF, flow                      not recorded               +15.2 ps
setup at SS, sign-off                 +113.0 ps                  +68.5 ps
hold at FF, sign-off                  +14.5 ps                   +14.9 ps
clock slew at TT, sign-off            not recorded               44.9 ps (limit 60 ps)
top power (TT, window)                66.8 mW                    68.5 mW
drop at peak, sign-off                0.641% VDD, 0.925% VSS     0.623% VDD, 0.943% VSS
hold buffers                          1,139                      2,203
router markers                        0                          0
====================================  =========================  =========================

The top's power counts each tile at its own run's 2.28 mW and each SRAM at
3 mW. The worst drop nodes are ``clk_sram_r2_c0`` on VDD and
``u_sram_r3_c1_odd`` on VSS. The full run ended as below.

::

  OPEN  mutants      1 of 2 items passed, 1376 s
  FAIL  levels       0 of 1 items passed, 0 s
  OPEN  goals        2 of 3 items passed, 0 s
  SIGNOFF FAIL ufd_mesh (not signed off): 25 passed; failed: ir, levels;
  open: mutants, goals

The levels check failed because the tile's run had not ended when the top's
run began, and the drop check failed on the stale bump points. Both passed
in the later runs, except that levels reads the tile's run as open on its
own goal. The mutant draw over all modules caught 24 of 30 with the
survivors that signoff/pending lists, and the control draw 16 of 20. The
bench took 34.1 s of simulation on this machine, against 53 s for the
partial runs of the f378c50 top on the earlier one.

Clock slew at the ingress
~~~~~~~~~~~~~~~~~~~~~~~~~

The first top failed the clocks check on the slew at TT of the ingress slice
registers, which hang at the far ends of long clock leaves. The other 17
checks of that run passed. The ECO was then given a clock step that upsizes
the leaf buffers of the slowest sinks (commit 0a58bb4), which left one pin
over. In the third attempt a repeater halfway along the leaf landed next to
the leaf's buffer, and the slew rose again. In its last form (commit
f378c50) the step places the repeater beside the sink. On that build and on
b5a7f78 the ECO upsized three leaf buffers to BUFx12f and put repeaters
before ``g_slice[1].slice_q[18]`` and ``g_slice[0].slice_q[25]``.

The attempts are listed below. The first three runs were stopped once
their clocks check had failed.

=======  ==================================  ==================  ==============================
attempt  clock step of the ECO               worst slew at TT    pin
=======  ==================================  ==================  ==============================
1        none                                66.3 ps, 3 pins     ``g_slice[1].slice_q[25]``
2        leaf buffers upsized (0a58bb4)      62.8 ps, 1 pin      ``g_slice[0].slice_q[25]``
3        repeater halfway along the leaf     65.9 ps, 1 pin      ``g_slice[0].slice_q[25]``
4        repeater beside the sink (f378c50)  44.9 ps, none over  ``g_slice[0].slice_q[5]``
=======  ==================================  ==================  ==============================

Flat hold and insertion
~~~~~~~~~~~~~~~~~~~~~~~

On the f378c50 top, flat timing missed hold by 2.5 ps at SS and 4.9 ps at FF
(9 ends), and the flat clock insertion was 609.9 ps against 600 ps. Each
hold miss ran from an input port into a register of the ingress, for
example ``s_axis_syn_tdata[63]`` to ``u_ingress.data_q[63]`` at FF and
``scan_in[6]`` to ``u_ingress.g_slice[3].slice_q[22]`` at SS. Flat timing
counts the input budgets from the mean arrival of all registers, which the
tiles' registers set, and the ingress registers capture later than that
mean. The top's own sign-off counts its port budgets from the mean of the
top's port registers, so it does not see the lag.

The lag comes from the tree. After it, the top's registers averaged
566.2 ps against a target of 463.5 ps with no delay cell in front of the
top's branch, and on extracted wires they stood 74.2 ps after the tiles'
registers. The gated clocks of ingress slices 0 and 1 branch from buffers
that the tree builder places near the die's centre, where they are
legalized into the strips between tiles, and one leaf buffer at 77.6,
172.3 um hung from a parent at 23.8, 8.4 um through 428 um of wire. That
leaf set the latest sink.

Commit b5a7f78 adds two ECO steps. The ECO reads the lag of the top's
registers behind the tiles' at both corners and sets a negative minimum
input delay of the larger one on the core clock's inputs (the syndrome
stream, ``m_axis_cor_tready``, ``scan_en``, ``scan_mode`` and the sixteen
core ``scan_in`` pins), so that hold repair buffers those paths for flat
timing. The constraint serves the repair alone and is not in the
constraint files. A clock buffer whose path through its parent is longer
than the straight path from its grandparent by more than 200 um is then
driven by the grandparent, where the parent keeps another load. One leaf
moved, with 421 um of detour. The top gained 490 hold buffers over the
f378c50 build, which is the whole of its growth in cells.

Flat checks
-----------

Flat timing, clock insertion, the SLVT share and the starting utilization
ran on the sign-off command's copies of the b5a7f78 top and the tile. All
four passed. The combined drop ran on the later drop runs. The figures are
listed below.

====================================  =========================  ==============================  ==============================
figure                                release 1.0 (r029)         f378c50                         b5a7f78
====================================  =========================  ==============================  ==============================
flat setup at SS                      +20.8 ps, both modes       +28.6 ps func, +571.2 ps shift  +28.6 ps func, +544.4 ps shift
flat hold at SS                       +29.8 ps, both modes       -2.5 ps, 1 end, both modes      +24.0 ps, both modes
flat hold at FF                       +11.9 ps, both modes       -4.9 ps, 9 ends, both modes     +11.6 ps, both modes
root hop at SS, setup and hold        +125.1 ps, +90.5 ps        +121.6 ps, +101.2 ps            +121.6 ps, +101.2 ps
clock insertion, flat at SS           447.4 ps                   609.9 ps (limit 600 ps)         588.5 ps (limit 600 ps)
clock pin to tile clock pins          244.6 ps                   243.1 ps                        243.1 ps
tile clock pin to tile registers      202.8 ps                   207.6 ps                        207.6 ps
top registers, mean                   430.6 ps                   522.8 ps                        522.4 ps
tiles' registers, mean                436.5 ps                   436.2 ps                        436.2 ps
skew over all sinks                   94.1 ps                    252.0 ps                        230.6 ps
SLVT share                            8.72%                      10.14%                          10.13%
====================================  =========================  ==============================  ==============================

The latest sink is still a register of the top, and the top's registers
still lag the tiles' by 86.2 ps on average, so the insertion has 11.5 ps
of margin. The lag itself stands: the ECO holds the inputs for it but does
not move the top's tree, whose gated branches of the ingress keep their
detours through the strips.

The combined drop read the top's and the tile's runs with the renewed
points and passed at 1.022% VDD and 1.374% VSS at 1.25 times peak, against
1.038% and 1.359% in r029. Its worst point is a cell of ``u_tile_r0_c0``.

Tests of the tile's survivors
-----------------------------

The tile's mutant draws in the full run above caught 29 of 30 over all
modules and 18 of 20 in the control draw. The three survivors lie in
active elements of the north-west tile, and each was exposed with an
accepted input. A third window of the ``measure`` case, written by the case
generator with its expected frames from the reference model, holds three
groups of detection events, one for each survivor.

========  ========  =========================================================  ==================================
survivor  draw      mutation                                                   seen in the third window
========  ========  =========================================================  ==================================
19        all       bit 4 of ``key_dgn`` of (3, 0) stuck at 1 in the north     the element keeps root 560 over
                    pair compare                                               547 and takes another parent, so
                                                                               frame beat 2 differs at four edges
90        control   the ``PAR_DGN`` match of the O layer's parity of (1, 1)    8 sweeps for 6: the frame header
                    stuck at 1                                                 and the ring's last-sweeps status
94        control   ``o_above`` stuck at 0 in the O layer's ``PAR_DN``         8 sweeps for 6, as for survivor 90
                    parity of (4, 7)
========  ========  =========================================================  ==================================

Each mutation was applied by hand to a copy of the RTL and run in the
simulator with the new case, which failed on each and passed on the
unchanged RTL. Each hand mutant passed the twelve runs with the earlier case
files, as the sign-off command had found. The sign-off command then ran its
lock, design, bench and mutant checks with the new case (commit d3c0ce4).
The tile's draws caught 30 of 30 and 20 of 20. The top's draws, whose
mutants fall in other elements, stayed at 24 of 30 and 16 of 20 with the
survivors of r031.

Not run
-------

- ``make hold-classes``, ``make timing-reports``, the scan shift and the
  four-state runs in the working build; the release run makes them.
- The flat hold and insertion figures of the f378c50 top are from its
  build on the earlier machine, which is gone.
