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

2 Clocks and resets
===================

``clk`` is the 800 MHz core clock and ``ring_clk`` the 100 MHz ring and scan
clock. The two are asynchronous and the mesh synchronizes every signal that
crosses between them. ``rst_n`` and ``ring_rst_n`` may be asserted and
released at any time, each alone, while both clocks run. Both are sampled by
two flops, so a reset pulse must last at least three cycles of its clock.

The syndrome source and the Pauli-frame unit see the stream handshakes fall
on a clock edge at the start of a reset. The first frame after a core reset
carries bit 14 of its header, and its window number starts again at 0.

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
unit is adjacent. Every stream output and ``tready`` comes from a flop.

Clock insertion of the mesh, from the ``clk`` pin to the tile registers, is
budgeted at 600 ps at the slow corner so that it matches the syndrome source
and the Pauli-frame unit. Measured flat on the routed six-row levels at the
slow corner with the late derate, the insertion is 447.4 ps at its latest
sink, 430.6 ps on average over the top's own registers, 436.5 ps over the
tiles' registers and 364.5 ps over the SRAMs, which are clocked early, with
94.1 ps of skew over all sinks (r025). The port budgets count from the mean
arrival of all registers, which the tiles' registers set.

5 Supply
========

The mesh is fed from alternating VDD and VSS bumps at a 50 um pitch over its
whole outline, landing on its M9 straps, three straps of each net under
each 16 um landing. On the six-row outline of 246.29 x 341.01 um the bumps
form a 5 x 7 array with VDD on its four corners, 18 VDD and 17 VSS bumps
(r025). M8 and M9 carry only power, in 1.4 um straps with a VSS
and a VDD strap every 5 um. The static drop of the mesh and its tiles
together is held to 3% at 1.25 times the peak-load power, of which 2.4% is
the top's share and 0.6% the tiles'. The specification, section 11.2,
derives the grid and the current of each bump.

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
                                                                                           from its tree's mean arrival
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
level carry the same wires. In r025 the top's three files are identical and
the tile's differ only in the last digits of a few values. A corner's name
marks the timing view that was written with it. The SRAM has a typical view only and an empty
layout, so every figure that rests on it is an estimate: the top's Liberty
views on the paths into and out of the SRAMs, the top's power, which counts
each SRAM at 3 mW, and the top's GDS, which holds no SRAM shapes.

The Liberty views cover the functional mode. Each was written in a session
of its own with one corner loaded, from constraints without the input
driver, so that a fast view carries fast clock-to-output delays. The top's
mode SDCs in ``views/`` read ``ufd_mesh_common.sdc`` beside them, which is
the project's common file without the driving cells, since a chip-level run
drives the ports from its own cells. ``views/ufd_mesh.sdc`` is the
functional mode as the timer wrote it for the views. The six-row views are
those that the sign-off runs of r025 read.

``make timing-reports`` writes the timing summary and the five worst paths
of each path group of each level, alone against its port budgets, in both
modes at SS and FF with the 5% derates, from the netlists and parasitics of
the levels' sign-off runs, and copies the flat mesh's paths of the flat
timing check beside them (``build/checks_sta/timing_reports``). On the
layouts of r026 its worst register paths match the sign-off runs (at the
top 112.9 against 113.0 ps of setup and 47.9 against 47.8 ps of hold at
SS, in the tile 11.9 ps of hold at FF in both). Its summary also counts
paths that sign-off judges under other items, and on the tile's scan
outputs it reads 8.5 ps of setup at SS where the sign-off run reads 40.0
ps. The cause of that difference has not been traced.

7 Test
======

The mesh has 16 core scan chains and one ring chain on ``scan_in[16:0]``
and ``scan_out[16:0]``, shifted at 100 MHz with ``scan_en`` and
``scan_mode`` at 1 (specification, section 9). Chain lengths and their
tile order are listed there. Every scan stage inverts, so a chain's
polarity follows its length.
