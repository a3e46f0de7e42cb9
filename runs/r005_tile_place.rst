.. ===========================================================================
.. r005_tile_place.rst
.. Placement of the five-row tile
.. ===========================================================================

===================================
r005 Placement of the five-row tile
===================================

After ``ROWS`` was set to 5 (r001), the tile flow ran unchanged but for the
element-row count of the pin settings. The pins stage first stopped with
``PPL-0061`` on ``inner_in[90]``, a port that only the six-row netlist has,
because the settings still held six rows.

The tile places on a die of 88.2 x 66.2 um (core 5,504.5 um2, 58% of the
synthesized area) at the figures below, identical with 6 and 8 threads.

================================  ==========
figure                            value
================================  ==========
setup WNS at SS                   +26.0 ps
setup TNS at SS                   0
register to register              +50.3 ps
input to register                 +45.8 ps
register to output                +26.0 ps
cells without taps                26,431
scan flops, chains                3,734 in 16
utilization with taps             66.5%
SLVT share                        9.9%
================================  ==========

The worst paths are the chain-ending lockup latches to ``scan_out`` in the
functional mode, then root registers to the link outputs (``w_root`` to
``south_out[99]`` at +41.5 ps). The root hop across a channel is timed here
only against the tile's budgets; flat timing across a channel waits for the
routed tile.
