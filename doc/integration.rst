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

A mesh supports odd distances from 3 to 21. The distance and the sweep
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
and the Pauli-frame unit. Measured flat on the routed levels it is 482.6 ps
at its latest sink, 455.0 ps on average over the top's own registers and
431.7 ps over the tiles' registers, with 83.8 ps of skew over all sinks. The
sign-off run of the top gives 422.6 ps as the mean arrival at its port
registers, from which the port budgets count (run r019).

5 Supply
========

The mesh is fed from alternating VDD and VSS bumps at a 50 um pitch over its
whole outline, landing on its M9 straps, three straps of each net under
each 16 um landing. M8 and M9 carry only power, in 1.4 um straps with a VSS
and a VDD strap every 5 um. The static drop of the mesh and its tiles
together is held to 3% at 1.25 times the peak-load power, of which 2.4% is
the top's share and 0.6% the tiles'.

6 Hand-off views
================

Each level is rebuilt from its RTL by ``make views-tile`` and
``make views-mesh``, which write the views below. The mesh's views treat the
tiles as macros, so a chip-level run reads the tile's views beside them.
Figures that touch the SRAM rest on its typical view with a 10% derate and
are estimates.

=========================  =================================  ==================================
view                       tile (build/ufd_tile/)             top (build/ufd_mesh/)
=========================  =================================  ==================================
GDS                        final.gds                          final.gds
abstract                   ufd_tile.lef                       views/ufd_mesh.lef
Liberty, SS, TT and FF     ufd_tile_{slow,typical,fast}.lib   views/ufd_mesh_{slow,typical,fast}.lib
netlist                    final.v                            final.v
parasitics                 ufd_tile_{slow,typical,fast}.spef  views/ufd_mesh_{slow,typical,fast}.spef
constraints                ufd_tile_{func,shift}.sdc          views/ufd_mesh_{func,shift}.sdc
=========================  =================================  ==================================

The Liberty views cover the functional mode. Each was written in a session
of its own with one corner loaded, from constraints without the input
driver, so that a fast view carries fast clock-to-output delays. The top's
mode SDCs in views/ read ``ufd_mesh_common.sdc`` beside them, which is the
project's common file without the driving cells, since a chip-level run
drives the ports from its own cells. ``views/ufd_mesh.sdc`` is the
functional mode as the timer wrote it for the views.

7 Test
======

The mesh has 16 core scan chains and one ring chain on ``scan_in[16:0]``
and ``scan_out[16:0]``, shifted at 100 MHz with ``scan_en`` and
``scan_mode`` at 1 (specification, section 9). Chain lengths and their
tile order are listed there. Every scan stage inverts, so a chain's
polarity follows its length.
