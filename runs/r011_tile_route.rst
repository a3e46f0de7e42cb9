.. ===========================================================================
.. r011_tile_route.rst
.. Clock tree, routing, ECO and views of the tile
.. ===========================================================================

=========================================================
r011 Clock tree, routing, ECO and views of the tile
=========================================================

The placed tile of r005 was taken through the clock tree, global and
detailed routing, one ECO round, fill, GDS and its hand-off views at commit
14f7af6. Each stage saved its database and was timed with the flow's own
extraction at SS and FF in both modes. The figures per stage are below.

======  ===============  =======  =======  ========  =====  ======  =====  =========  =====
stage   func setup, SS   hold SS  hold FF  overflow  DRC    cells   util   insertion  SLVT
======  ===============  =======  =======  ========  =====  ======  =====  =========  =====
cts     +7.1 / 0 ps      +25.4    +11.5                     28,029  69.7%  227.9 ps   7.4%
groute  +3.4 / 0 ps      +28.3    +11.4    0                28,456  70.6%  231.5 ps   9.9%
route   -8.4 / -27.6 ps  +22.6    +11.8              0      28,456  70.6%  216.9 ps   9.9%
eco     +5.3 / 0 ps      +22.6    +11.8              0      28,510  70.7%  216.9 ps   10.0%
final   +5.3 / 0 ps      +22.6    +11.9              0      28,510  70.7%  216.9 ps   10.0%
======  ===============  =======  =======  ========  =====  ======  =====  =========  =====

Shift mode kept about +885 ps of setup at every stage, and its hold equals
the functional hold. The final report reads as follows.

::

  func setup WNS at slow                      5.3 ps
  func hold worst at fast                    11.9 ps
  clock insertion at slow, latest           216.9 ps
  clock insertion budget                    265.0 ps
  cells without taps or fill                28510
  utilization, cells and taps                70.7 %
  SLVT share                                 10.0 %
  router DRC violations                         0

Detailed routing cost 11.7 ps on the row-0 link outputs (``w_root`` and
``w_parent`` through the link multiplexer and the output buffer to
``north_out``), which left -8.4 ps. The ECO stage on the routed database
resized and rebuffered those paths and rerouted 105 nets, and closed the
miss at +5.3 ps. The lockup latches end the chains on the falling edge, and
their path to ``scan_out`` did not fit the 40% scan budget at the
functional period until each latch's clock pin was moved one level up the
tree.

A first build without the tree's skew bound reached global routing with an
overflow of 1 and was refused by the route stage's gate. With the bound of
30 ps the overflow is 0. The tree inserts about 930 hold buffers to keep a
12 ps hold margin at FF.

The Liberty views were written one corner a session from copies of the
constraints without the driver lines. They model the functional mode only.
The whole chain from floorplan to views runs in 2 minutes 22 seconds on
eight threads, and a rebuild gave a byte-identical final DEF.
