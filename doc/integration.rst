.. ===========================================================================
.. integration.rst
.. Notes for placing the mesh on the decoder chip
.. ===========================================================================

=================
Integration notes
=================

1 Function at the chip level
============================

The decoder chip carries four meshes, one for each stabilizer type of two
logical patches. Each mesh is a hard macro with its own syndrome stream, its
own correction stream and one node of the configuration ring. The meshes
share nothing but the clocks, the resets and the supply.

A mesh supports odd distances from 3 to 25. The distance and the sweep
budget are set through the ring (interface, section 4.2) and take effect from
the next window.

A cluster that reaches the top of its window, or the lateral boundary in
the window's upper 12 rounds, is corrected in a later window's frame
(specification, section 5.6). The Pauli-frame unit therefore applies every
frame as it comes, and the syndrome source keeps sending rounds for at
least one full window after the last round of interest, for example before
a logical measurement, since a deferred cluster can be deferred again. The
mesh has no command that decodes the carry alone.

2 Clocks and resets
===================

``clk`` is the 800 MHz core clock and ``ring_clk`` the 100 MHz ring and scan
clock. The two are asynchronous and the mesh synchronizes every signal that
crosses between them. ``rst_n`` and ``ring_rst_n`` may be asserted and
released at any time, each alone, while both clocks run. Both are sampled by
two flops, so a reset pulse must last at least three cycles of its clock.

The syndrome source and the Pauli-frame unit see the stream handshakes fall
on a clock edge at the start of a reset. The first frame after a core reset
carries bit 14 of its header, and its window number starts again at 0. In
the shift mode ``scan_mode`` passes both resets around their synchronizers,
so the tester must hold them still while it shifts.

3 Ring addressing
=================

Packets address a node by hop count, so the mesh needs no address strap. A
write or read with hop count n reaches the n-th node downstream of the ring
master. The response of the mesh travels on to the master with hop count 0.

4 Timing at the ports
=====================

The port budgets of the mesh are those of the interface, section 1, counted
from the mean clock arrival at the mesh's port registers. The syndrome
inputs have 625 ps outside the mesh because the readout concentrator is
across the die, and the correction outputs 450 ps because the Pauli-frame
unit is adjacent. Every stream output and ``tready`` comes from a flop. The
budgets were met with every input driven by the kit's BUFx4 and with 10 fF
on ``s_axis_syn_tready``, the ring outputs and the scan outputs and 5 fF on
the correction outputs. The resets are asynchronous: each has 1.25 ns from
its port to its synchronizer and no hold relation to either clock.

Clock insertion of the mesh, from the ``clk`` pin to the tile registers, is
budgeted at 600 ps at the slow corner so that it matches the syndrome source
and the Pauli-frame unit. Measured flat on the routed levels of release 1.3
at the slow corner with the late derate, the insertion is 454.4 ps at its
latest sink, a register of the top. It averages 429.7 ps over the top's own
registers, 435.0 ps over the tiles' registers and 374.4 ps over the SRAMs,
which are clocked early, with 95.4 ps of skew over all sinks and 58.2 ps
over the registers of both levels (r045).

Sign-off counts the port budgets from the mean arrival at the port
registers, and flat timing from the mean arrival of all registers, which the
tiles' registers set. The top's registers are balanced to the tiles'
registers, 5.3 ps before them on average at SS (r045), so the two
references agree within that. The top's ECO repairs data paths only and
sets no constraint of its own, and flat timing meets hold by 6.5 ps at FF
and 19.5 ps at SS. The constraints of the hand-off views keep the budgets of the
interface as written, counted from the mean arrival at the port registers.

4.1 The tile within the top
---------------------------

The top is timed with the tile as a macro. Every timing stage of the top's
flow and the top's sign-off run read the tile's Liberty view of the corner
that they time (slow at SS, typical at TT, fast at FF) beside the kit's cells
of that corner and the SRAM's typical view. Each tile view was written in a
session of its own with one corner loaded, because a view written with
several corners loaded takes the slow clock-to-output at every corner and
hides hold misses at the top. The constraints of those sessions are copies
of the tile's constraint files without their ``set_driving_cell`` lines
(``build/ufd_tile/views_slow/`` and the like), because a view would
otherwise count the driver of the clock pin into every arc, about 25 ps,
which the top's own tree counts again. Flat timing checks the same
boundaries from the netlists and parasitics of both levels, in both modes
at SS and FF.

The tile's port budgets (interface, section 5) count from the mean clock
arrival at the tile's registers. They hold only where the top delivers the
clock as the derivation in the tile's constraints and sign-off configuration
assumes. The assumptions are listed below with the run that set or measured
each figure.

=====================================================  ===============================  =======================================
assumption                                             figure assumed                   measured (r045)
=====================================================  ===============================  =======================================
clock pin to the tile's registers, late, SS            265 ps budget                    205.7 ps
difference of mean arrival of neighboring tiles, FF    at most 5 ps                     register means within 1.9 ps and clock
                                                                                        pins within 1.9 ps at FF, clock pins
                                                                                        within 2.7 ps at SS
lead of the top's registers that drive tile inputs     at most 32 ps at FF (r020)       earliest 27.0 ps ahead of the tiles'
                                                                                        mean at FF, 19.8 ps ahead at SS
lag of the top's registers that take tile outputs      at most 10 ps at FF (r020)       every taker 15.8 ps or more ahead of
                                                                                        the tiles' mean at FF, and 2.1 ps or
                                                                                        more ahead at SS
lead of the SRAM clock on the tile's registers         13 ps or more at FF, under       50.7 to 74.6 ps at SS, 24.6 to 42.0 ps
                                                       96 ps at every corner            at FF
skew over the tile's port registers                    62.5 ps in the functional mode   24.5 ps at SS (sign-off)
=====================================================  ===============================  =======================================

Every arrival in the table is the late arrival with the 5% derate, read
flat on the layouts of r045 by ``make clock-insertion``. The tiles' mean is
the mean over all 35,392 tile registers, and the SRAM lead is taken against
the registers of each SRAM's own tile. The skew over the port registers is
sign-off's figure for the tile, the largest distance of a port register's
clock from their mean.

Every assumption holds in release 1.3. The top's clock tree is balanced to
the tiles' registers at SS (specification, section 11.1), and its branches
come earlier than the tiles' trees at FF, so the drivers of tile inputs
lead the tiles' mean there by up to 27.0 ps and the takers of tile outputs
come before it. Flat timing, which times every path across a tile's edge,
shows the path delays that remain. On the layouts of r045 the paths into a
tile meet hold at FF by 46.4 ps and the paths out of a tile by 22.9 ps, and
they meet setup at SS by 125.2 ps both ways. The link hop between tiles
meets setup at SS by 125.2 ps and hold at FF by 46.4 ps.

5 Supply
========

The mesh is fed from alternating VDD and VSS bumps at a 50 um pitch over its
whole outline, landing on its M9 straps, three straps of each net under
each 16 um landing. On the outline of release 1.1, 252.558 x 341.010 um,
the bumps form a 5 x 7 array centred on the die, with the first bump centre
at (26.279, 20.505) um from the die's lower left corner and VDD on the four
corners, 18 VDD and 17 VSS bumps (r032). M8 and M9 carry only power, in
1.4 um straps with a VSS and a VDD strap every 5 um. The top's supply pins
are its M9 straps. The specification, section 11.2, derives the grid and
the current of each bump.

5.1 Feed points
---------------

The drop analysis of each level feeds its grid at fixed points, which are
committed beside the sign-off configurations. The grid stage of the top
writes the bump feed points, where the three M9 straps of a bump's net
cross its landing at the bump's height, 54 for VDD and 51 for VSS, into
``signoff/ufd_mesh.power.toml``. ``make check-power-sources`` compares the
committed copy with the current floorplan.

The top's M7 straps land on every M6 strap of the tile, which are the
tile's supply pins, with an array of 4 x 7 V6 cuts. ``make
feed-points-tile`` derives those landings from the pitch and offset of the
top's M7 straps, checks each against the vias of the top's grid and writes
them into ``signoff/ufd_tile.power.toml``: 234 VDD and 238 VSS points for
the tiles of the west column on the outline of release 1.1 (r032). The
tiles of the east column are mirrored and have landings of their own, 221
VDD and 252 VSS points in ``signoff/ufd_tile_east.power.toml``. ``make
signoff`` runs the tile's drop a second time on those points, with the
sign-off command's IR check alone (``build/signoff/ufd_tile_east``), and the
combined drop takes each tile's own drop from the run of its column.

5.2 Drop split
--------------

The static drop of the mesh and its tiles together is held to 3% at 1.25
times the peak-load power. Static drop is linear in current, so each level
is signed off alone at the peak-load power itself against its share divided
by 1.25. The shares and the drop measured on the layouts of release 1.1
(r032) are listed below.

==========================  ================  =============  ===========================
level                       share, 1.25 x     limit at peak  measured
==========================  ================  =============  ===========================
tile, west feed points      0.6%              0.48%          0.195% VDD, 0.196% VSS
tile, east feed points      0.6%              0.48%          0.194% VDD, 0.199% VSS
top                         2.4%              1.92%          0.623% VDD, 0.943% VSS
both, at each tile          3%                               1.022% VDD, 1.374% VSS,
                                                             at 1.25 x peak
==========================  ================  =============  ===========================

Both levels are analysed at 0.70 V over the power window of the workload
run, the decode of a window in which every active vertex has a detection
event. The top's analysis counts each SRAM at 3 mW and each tile as one
node at the tile's own power in that window (2.28 mW at TT, r032), so
it cannot show the drop inside a tile. The combined figure adds the tile's
worst drop, from the run of its column's feed points, to the top's drop at
each tile, taken as the worse of the tile's
node and the top's own cells within 2 um of its outline.

6 Hand-off views
================

Each level is rebuilt from its RTL by the make targets below, which write
its views into ``build/ufd_tile/`` and ``build/ufd_mesh/``. ``make
handoff`` builds every view of both levels, the tile first. ``make
views-tile`` and ``make views-mesh`` build the views of their level, and the
other targets build one view and what it needs. The top's views treat
the tiles as macros, so a chip-level run reads the tile's views beside them.
The views of the tile are listed below.

========================  =====================================  ========================  =============================================
view                      file in build/ufd_tile/                make target               rests on
========================  =====================================  ========================  =============================================
GDS                       ``final.gds``                          ``gds-tile``              the routed tile and the kit's cell layouts
abstract                  ``ufd_tile.lef``                       ``abstract-tile``         the routed tile, every used layer blocked but
                                                                                           the pins, M7 left free for the top's straps
Liberty, SS, TT and FF    ``ufd_tile_{slow,typical,fast}.lib``   ``views-tile``            the routed tile, one corner a session,
                                                                                           functional mode, no input drivers
netlist                   ``final.v``                            ``route-tile``            the routed tile, without taps and fill
parasitics, by corner     ``ufd_tile_{slow,typical,fast}.spef``  ``views-tile``            the kit's one set of extraction rules
constraints, by mode      ``ufd_tile_{func,shift}.sdc``          ``views-tile``            the routed tile's modes, port budgets counted
                                                                                           from its tree's mean arrival, input drivers
                                                                                           kept
========================  =====================================  ========================  =============================================

The views of the top are listed below.

======================  ============================================  ==============  =============================================
view                    file in build/ufd_mesh/                       make target     rests on
======================  ============================================  ==============  =============================================
GDS                     ``final.gds``                                 ``gds-mesh``    the routed top, the tile's GDS and an empty
                                                                                      SRAM cell, since the kit has no SRAM layout
abstract                ``views/ufd_mesh.lef``                        ``views-mesh``  the routed top, written with the slow view
Liberty, SS, TT and FF  ``views/ufd_mesh_{slow,typical,fast}.lib``    ``views-mesh``  the tile's views of the same corner and the
                                                                                      SRAM's typical view with a 10% derate
netlist                 ``final.v``                                   ``route-mesh``  the routed top, tiles and SRAMs as instances,
                                                                                      without taps and fill
parasitics, by corner   ``views/ufd_mesh_{slow,typical,fast}.spef``   ``views-mesh``  the kit's one set of extraction rules
constraints, by mode    ``views/ufd_mesh_{func,shift}.sdc``           ``views-mesh``  the project's mode files and
                                                                                      ``views/ufd_mesh_common.sdc``
======================  ============================================  ==============  =============================================

The kit has one set of extraction rules, so the three parasitic files of a
level carry the same wires. In r032 the three files of each level differ
only in the last digits of a few values. A corner's name
marks the timing view that was written with it. Section 8 lists the
figures that rest on the SRAM's typical view and empty layout.

The Liberty views cover the functional mode. Each was written in a session
of its own with one corner loaded, from constraints without the input
driver, so that a fast view carries fast clock-to-output delays. The top's
mode SDCs in ``views/`` read ``ufd_mesh_common.sdc`` beside them, which is
the project's common file without the driving cells, since a chip-level run
drives the ports from its own cells. ``views/ufd_mesh.sdc`` is the
functional mode as the timer wrote it for the views. The tile's mode SDCs
keep the input drivers of its constraints, and the copies without them that
its Liberty sessions read stand in ``build/ufd_tile/views_slow/`` and the
like. In release 1.0 the release run r029 wrote the top's slow view and
abstract byte for byte as the rebuilds of r026 and r027 did.

The top's abstract has every signal pin on its south edge between the
flanks, on M4 and M5, with ``clk`` on M5 at the centre of the edge
(x = 126.300 um in release 1.1, r032).

6.1 Reports
-----------

The timing and drop reports of the hand-off are built by the targets below.
Each reads the sign-off runs of both levels in ``build/signoff/``, so it
describes the layouts that those runs signed off and must follow ``make
signoff`` or a sign-off run of each level.

=========================  ===============================  ==================================================
target                     output                           content
=========================  ===============================  ==================================================
``make timing-reports``    ``build/checks_sta/``            timing summary and five worst paths of each path
                           ``timing_reports/``              group of each level alone, both modes, SS and FF,
                                                            and the flat mesh's paths of the flat timing check
``make ir-reports``        ``build/ir_reports/``            ``combined_drop.rpt``: each level's worst drop a
                                                            rail at peak and at 1.25 x peak, and the combined
                                                            drop at each tile; ``ufd_tile_drop.png`` and
                                                            ``ufd_mesh_drop.png``: the drop maps of both
                                                            levels; ``signoff_drop.txt``: the drop items of
                                                            both sign-off runs
``make checks-sta``        ``build/checks_sta/``            flat timing, clock insertion, SLVT share,
                                                            utilization and combined drop, each judged
``make drop-maps``         ``doc/images/``                  the committed drop maps, from the same runs
=========================  ===============================  ==================================================

``make timing-reports`` times each level alone against its port budgets
with the 5% derates, from the netlists and parasitics of the sign-off runs,
and copies the flat mesh's paths of the flat timing check beside them. On
the sign-off runs of release 1.0 (r029) its worst register paths matched
those runs (at the top 112.9 against 113.0 ps of setup and 47.9 against
47.8 ps of hold at SS, in the tile 11.9 ps of hold at FF in both). On the
release run of release 1.1 (r033) it read hold at FF equal to sign-off's at
both levels (11.6 ps in the tile, 14.9 ps at the top), 71.9 ps of setup at
SS at the top against sign-off's 68.5 ps, and 10.7 ps of setup at SS in the
tile against 39.1 ps, on an output port, for the reason below.
Its summary also counts paths that sign-off judges under other items, and
it lists WNS, TNS and the failing endpoints of each path group and clock
pair, with the worst paths of each pair that shares a group with another
(the crossings and the reset bounds).

Every port budget counts from a reference register within 0.1 ps of the
mean clock arrival, and the reports and sign-off read that register on
opposite sides of the 5% derate. Against an output budget, sign-off times
setup from the register's late arrival and hold from its early one, while
the reports take the early arrival for setup and the late one for hold,
with the credit of the common clock path. On the tile's scan outputs at SS
in release 1.0 the reports therefore read 8.5 ps of setup in the functional
mode where sign-off read 40.0 ps (884.0 against 915.0 ps in the shift
mode), because the reference read 179.8 ps plus 5.9 ps of common path in
the reports and 217.2 ps in sign-off. The reports are the more pessimistic
at every output port, and against the mean arrival itself (198.1 ps) the
worst scan output kept 21.0 ps.

``make ir-reports`` scales both levels' drop by 1.25, because static drop
is linear in current, and writes the figures of section 5.2 with the cell
and tile of each worst point. On the release run of release 1.1 (r033) it
read the figures of section 5.2, with the worst combined point at a cell of
``u_tile_r2_c0`` on VDD and of ``u_tile_r0_c0`` on VSS.

7 Test
======

The mesh has 16 core scan chains and one ring chain on ``scan_in[16:0]``
and ``scan_out[16:0]``, shifted at 100 MHz on both clocks with ``scan_en``
and ``scan_mode`` at 1 and both resets held still. Core chain i runs from
``scan_in[i]`` through a segment of the top's flops, the top's
negative-level lockup latch ``scan_lockup_i``, chain i of every tile and one
more top flop to ``scan_out[i]``. The tiles follow in the fixed order
``u_tile_r3_c0``, ``r2_c0``, ``r1_c0``, ``r0_c0``, ``r0_c1``, ``r1_c1``,
``r2_c1``, ``r3_c1``, up the west column and down the east one, so both
ends of a chain lie near the south edge. Each tile's chain ends on a lockup
latch of its own. The ring chain (chain 16) holds the flops of the ring
domain on ``ring_clk`` alone and has no latch. The latches add no shift
cycle, so a chain shifts in as many cycles as it has flops. The
specification, section 9, gives the lengths.

The flops of the two reset synchronizers and of the four handshake
synchronizers, and the two handshake requests, 14 flops in all, stay off the
chains. After the clock tree each chain keeps its flops, ports and latch,
but its flops are regrouped by clock leaf, so the order of the flops within
a segment is that of the final netlists. The scan shift check traces it
there (``build/checks_sim/scan_shift_mesh/trace.json``). The kit's scan
flops have an inverting output only, so a chain inverts when its flop count
is odd: the core chains of 2,316 flops pass a bit unchanged, and those of
2,325 flops and the ring chain of 145 invert it.

8 Estimates
===========

The SRAM has a typical view only and an empty layout in the kit, and the
power of both levels comes from a zero-delay simulation of the workload
run. The figures that rest on these are estimates, and they are listed
below.

=========================================  ===================================================
figure                                     rests on
=========================================  ===================================================
timing of the SRAM requests and read data  the typical view at every corner with a 10% derate,
in the tile's budgets, the top's sign-off  which gives the same read time at every corner
and flat timing, and the SRAM clock lead
power of the top, drop of the top and      each SRAM counted as one node at 3 mW, the figure
combined drop                              that the requirements give, so the drop along its
                                           own M4 stripes is not analysed
power and drop of both levels              zero-delay activity, which leaves out glitch power
top's GDS, DRC and LVS                     an empty SRAM cell, so no SRAM shape is checked
=========================================  ===================================================
