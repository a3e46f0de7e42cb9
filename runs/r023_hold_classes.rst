.. ===========================================================================
.. r023_hold_classes.rst
.. Hold buffers by endpoint class and their causes
.. ===========================================================================

====================================================
r023 Hold buffers by endpoint class and their causes
====================================================

The hold buffers of both levels were counted by the class of the endpoint
that each one protects, and the large classes were traced to their
causes. Three changes followed: the tile's port budgets for hold, an early
clock for the SRAMs, and scan chains regrouped along the clock tree at
both levels. The six-row layouts of this run were built in working
copies on four threads and are compared with layouts of the same scripts
before the changes. The trace of r019 reran five-row layouts.

Count
-----

``make hold-classes`` runs ``scripts/hold_classes.tcl`` in the router on
the routed database of each level. The repair names each buffer that it
inserts for hold ``holdN``. The count charges every such buffer to the
worst hold path through its output, timed as the level's own repairs time
it (the tile in its functional mode with the scan enable free, the top in
both modes, slow and fast corners, on freshly extracted wires), and
classes it by that path's endpoint, then its startpoint. It refuses a
database without hold buffers, one whose hold buffers carry no routed
wire, and one in which a buffer falls in no class. ``make
test-hold-classes`` gave these lines on the tile's placed, clock tree and
routed databases, the last timed under a clock alone::

  refused hold_classes_placed: ERROR no hold buffer in build/ufd_tile/place.odb: the level's hold repair has not run
  refused hold_classes_unrouted: ERROR 352 of 352 hold buffers in build/ufd_tile/cts.odb drive no routed wire
  refused hold_classes_untimed: ERROR 42 hold buffers fall in no class

The five-row layouts of r020 hold 1,330 hold buffers in each tile, not
the 930 that the README gives (that was one of the four repair calls),
and 2,908 at the top.

================================  ==========  ==========
class, r020 (five rows)           tile        top
================================  ==========  ==========
SRAM inputs                       -           1,488
tile inputs, paths into tiles     188         0
tile outputs, paths out of tiles  0           11
top ports                         -           118
scan shift paths                  1,139       1,286
other register to register        3           5
total                             1,330       2,908
================================  ==========  ==========

Causes
------

**Scan chains.** Chains are stitched by location after global placement,
before the clock tree exists, so many links join flops on different
leaves. At FF the 5% early and late derates on the clock paths that two
such flops do not share, with the skew that the tree spends on timing
(the tile's gated registers sit about 20 ps later than its ungated ones
at FF),
take the link below the 12 ps hold margin. In r020 the 1,064 buffered
chain links of a tile had their capture clock 10 to 29 ps later than their
launch clock, and at no skew they would have kept 26 ps on average. This
class is 85% of the tile's hold buffers at five rows and 91% at six, and
44% to 56% of the top's.

**SRAM inputs.** The SRAM clocks were balanced to the tile's registers,
and the SRAM needs 50 ps of hold plus 10 ps of uncertainty, against tile
requests that change about 40 ps after the tile's mean clock at FF. Each
of the 1,184 SRAM input pins therefore needed some delay, and the repairs at
the clock tree and on global routes added it on estimates that read the
SRAM clock later than extraction does: on extracted wires the least hold
slack of the class stood at 49.9 ps in r020 and 50.6 ps at six rows,
against a 15 ps margin.

**Tile inputs.** Every input of the tile took a min delay of 0, so the tile
held against a launch at its mean clock with no clock-to-output, and
buffered its link, command and read data inputs.

**Padding by the repair.** The hold repair pads ends that already meet its
margin whenever it runs. In the tile's ECO one end 0.6 ps under the 6 ps
margin drew 277 buffers after the changes (267 and 376 in the trials),
which is about 44% of the tile's count now. This was not changed.

Changes
-------

- The tile's port budgets take a min delay derived for each group, written
  beside each budget in the tile's constraints and in its sign-off
  configuration, as listed below.
- The SRAM branch of each row leaves the trunk one level above the row's
  tap, and the clock tree stage adds delay cells to an SRAM pair only
  while it leads the tile's registers by more than 150 ps, and stops if a
  pair leads by less than 30 ps, both on the tree's own estimate at SS
  (``SRAM_CLOCK_LEAD_MIN`` and ``_MAX`` in the top's settings).
- After the tree is built, both levels regroup each chain's flops by leaf
  net, in the order in which the chain first reaches each leaf, keeping
  the chain's flops, ports and lockup latch (``flow/scan_order.tcl``).
  Links between leaves fell from 2,484 to 866 in the tile and from 1,222
  to 695 at the top.

The budgets of the tile's ports are listed below, in ps from the mean
clock arrival. An output's min of -X holds it unchanged until X ps and the
10 ps of uncertainty after the mean.

=================================  ======  ======  =========================================
port group                         before  after   derivation at FF
=================================  ======  ======  =========================================
link inputs                        0       10      sender holds 15, wire not counted, less 5
                                                   of skew between tiles
link outputs                       0       -5      root register's clock-to-output 22 ps
command, syndrome inputs           0       20      top register 22 and route 30, less the
                                                   top registers' lead of 32 (r020)
corrections, status outputs        0       0       top registers lagged by at most 10 (r020)
SRAM read data                     0       90      read 196 ps after an SRAM clock at most
                                                   100 ps early
SRAM requests                      0       -22     50 hold and 10 uncertainty against a
                                                   clock 13 ps early with 15 ps shared
scan inputs, outputs               0       40%,    lockup latch passes its bit at half a
                                           -40%    period
scan enable, straps                0       0       unchanged
=================================  ======  ======  =========================================

Results
-------

The counts on the six-row layouts before and after the changes are
listed below. The whole mesh holds eight tiles and the top, so its hold
buffers fell from 12,593 to 6,147.

================================  ==========  ==========  ==========  ==========
class                             tile        tile        top         top
                                  before      after       before      after
================================  ==========  ==========  ==========  ==========
SRAM inputs                       -           -           793         298
tile inputs, paths into tiles     115         30          0           0
tile outputs, paths out of tiles  0           16          15          0
top ports                         -           -           207         231
scan shift paths                  1,164       582         1,318       585
other register to register        0           1           28          1
total                             1,279       629         2,361       1,115
================================  ==========  ==========  ==========  ==========

Each change was also taken alone on the first six-row top floorplan of
r024 (abutted SRAMs, 12 um column channel). The tile's budgets alone took
its input class from 115 to 19. The SRAM clock alone took the top's SRAM
class from 1,714 to 225 and its total from 3,889 to 2,419, on the same
tile. The top's regrouping alone took its chain class from 1,669 to 901.
The same scripts on two placements of the top that differed only in the
tile's views gave chain classes of 1,831 and 1,669, so single counts vary
by some hundreds.

The slack figures before and after are listed below. Sign-off ran its
parasitics, slack, corners, clocks and sdc checks at both levels (all
passed), flat timing and clock insertion are the project's checks, and the
request and read paths were timed at the top with the tile's view.

==========================================  ==============  ==============
figure                                      before          after
==========================================  ==============  ==============
tile setup at SS, sign-off                  +32.3 ps        +27.6 ps
tile hold at FF, sign-off                   +5.7 ps         +11.9 ps
top setup at SS, sign-off                   +92.2 ps        +113.0 ps
top hold at FF, sign-off                    +13.5 ps        +14.5 ps
flat setup at SS, both modes                +35.0 ps        +20.8 ps
flat hold at SS, both modes                 +27.8 ps        +29.8 ps
flat hold at FF, both modes                 -4.5 ps (miss)  -0.1 ps (miss)
flat hold at FF across a tile's edge        +45.1 ps        +40.0 ps
flat hold at SS across a tile's edge        +101.4 ps       +90.5 ps
SRAM request paths, setup at SS             +353.0 ps       +365.5 ps
SRAM read paths, setup at SS                +588.0 ps       +601.8 ps
SRAM request paths, hold at FF              +50.6 ps        +43.7 ps
SRAM mean less tile registers at SS         -22.3 ps        -72.0 ps
clock insertion, flat at SS                 444.5 ps        447.4 ps
tile cells without taps or fill             33,450          32,714
top standard cells                          15,057          12,372
==========================================  ==============  ==============

The request paths gained setup although their SRAM clock came 44 ps
earlier, because they lost the hold buffers that had lengthened them. On
the tile's edge every group (into a tile, out of a tile, tile to tile and
the link hop) keeps at least 40.0 ps of hold at FF and 90.5 ps at SS in
both modes, so the new budgets hold in the flat design. The flat hold at
FF misses on the top's own output ports, before and after::

  before  MISS  func FF hold WNS -4.5 ps   u_ring_node.cfg_budget[11] to scan_out[0], 7 ends
  after   MISS  func FF hold WNS -0.1 ps   u_packer.m_axis_cor_tuser to m_axis_cor_tuser, 1 end

Flat timing measures these budgets from the mean arrival of all
registers, which the 35,392 tile registers set, and the top's own
registers arrive earlier than that at FF: the failing path after the
change launches 60 ps before the register that flat timing takes as its
reference. The tile's budgets do not enter these paths.

The rise of r019
----------------

The top's hold buffers rose from 2,127 (r018) to 2,908 (r019). The top was
rerun from the placement of r020 with the scripts as they stood before
this run's changes, and gave 2,908 hold buffers with the same count at
every repair call, so the flow reproduces that layout. Without the flank
buffers held in their rows, as before r019, the same placement gave 2,586
(SRAM class 1,243 against 1,488). Rebuilt from the pins stage of r020 with
the M8 and M9 straps of r018 as r019 describes them (1.6 um, a pair every
10 um), it gave 1,930 (SRAM 890, chains 960). Both changes of r019 added
hold buffers: in these rebuilds the grid, through a new placement, added
656 and the held flank buffers 322, 978 in all against the 781 between
r018 and r019. The rebuild is not r018 itself (1,930 against 2,127), so
these shares are estimates.

Not run
-------

- The whole sign-off of either level: drc, lvs, ir, power, electrical,
  constrained, exceptions, bench, gatesim and mutants did not run on the
  new layouts. Equivalence ran and passed at both levels, compared with
  the scan enable at 0. The scan shift simulations of the tile and the top
  passed on the final netlists. The four-state run, the combined drop and
  CI did not run.
- The command and status budgets rest on top registers measured in r020.
  In the first six-row top floorplan of this run the top's registers
  lagged the tile's by up to 110 ps at SS and the top buffered those
  paths. On the current floorplan they led by 38 ps on average at SS
  before the changes and matched the tile's after them.
- Figures that involve the SRAM rest on its typical view and are
  estimates.
- The repair's padding of ends that meet the margin, and its estimates at
  the clock tree and on global routes, which read hold worse than
  extraction, still add buffers at both levels.
