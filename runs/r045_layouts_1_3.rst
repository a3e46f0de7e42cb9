.. ===========================================================================
.. r045_layouts_1_3.rst
.. Layouts of release 1.3: scan order and hold repair
.. ===========================================================================

=======================================================
r045 Layouts of release 1.3: scan order and hold repair
=======================================================

The tile of r044's last trial and the top with its segments ordered by
clock branch were built in a working copy on eight threads, from commit
d6fb4a1 up to commit 2e8a7f5, and judged by the sign-off command at both
levels, ``make hold-classes``, ``make checks-sta``, the scan shift runs
of both levels and the four-state run. The review of the plan (design
review, section 8) came back after the first top layout, and its fixes
went into the next ones.

Trials of the top
-----------------

The top was built eight times, from the tree stage on, or from the stitch
for layout c. Each row gives the change over the row above and its
figures: the flow's own setup at SS and hold at FF after the ECO, the
top's hold buffers, the links between branches and the hold buffers on
top scan inputs, all from ``make hold-classes`` and the final stage.

====================================================  =======  ======  =======  =========  ========
layout                                                setup    hold    hold     crossings  on scan
                                                      (ps)     FF      buffers             inputs
====================================================  =======  ======  =======  =========  ========
release 1.2 (r042)                                    +69.4    +13.0   875      266        589
a. hold option, each segment ordered by branch        +117.7   +10.3   375      112        163
b. a with the review's fixes (latch on the last       +117.9   +10.6   352      112        158
   flop's leaf, ECO hold margin 7 ps)
c. b with a reset flop closing each chain             +48.1    +9.9    385      112        184
d. c with 80 ps of setup left by the hold repair      +114.7   +9.0    391      112        186
e. d with the constraints read before global routing  +115.4   +9.6
f. e with the strip's branches aimed 2.6 ps late      +117.6   +9.1    434      112        237
g. f with the segments drawn from one order           +110.0   +8.2    244      7          29
h. g with each latch beside its last flop             +117.4   +7.7    230      7          24
====================================================  =======  ======  =======  =========  ========

- **a, b.** Every segment touched all eight branches, so it crossed
  between them seven times (112 in all). Its leaf links stayed at 800,
  and the derates at FF put most of those crossings and leaf changes
  under the tree stage's 15 ps margin, as the review foresaw (8.1).
  Moving each latch to its last flop's leaf left no hold buffer at a
  latch input.
- **c.** The four-state run of layout b failed: ``scan_out[1]`` stayed
  unknown after reset, because the stitch had closed chain 1 on
  ``u_ingress.data_q[45]``, a data register without reset, once the new
  tile moved the top's placement. The stitch now closes each chain on the
  nearest flop whose name marks a reset. The new placement then took the
  worst setup to +48.1 ps: the tree stage's hold repair put two buffers
  (``hold15921``, ``hold15922``) ahead of the whole fanout of
  ``s_axis_syn_tvalid`` for the hold of ``u_ingress.full_q``, and every
  path from that input to the data registers took them.
- **d.** Every hold repair of the top now leaves 80 ps of setup in hand,
  which put those buffers at the one register that needed them. Its
  sign-off run read setup +114.4 ps and hold +6.6 ps, but ``make
  clock-insertion`` found the top's registers 11.1 ps after the tiles' at
  SS, over the 10 ps target.
- **e, f.** Two causes were found. The route stage read the constraints
  after global routing (from the change of r043), so the clock nets were
  routed before their clocks were propagated, and the flow's extracted
  offset was +17.7 ps. Reading them before global routing as well took it
  to +12.6 ps. On the estimate the top's registers stood 7.8 ps after the
  tiles, so the estimate read the strip 4.8 ps earlier against the tiles
  than extraction, where r035 found 8.7 ps later and r042 3.9 ps later.
  The branches now aim 2.6 ps after the tiles' mean, the mean of the
  three, and the flow read +1.8 ps. The tighter balance spread the top's
  registers over more ps between leaves, and the hold buffers on scan
  inputs rose to 237, over the target of 200. 167 of them stood on leaf
  changes inside a branch, 42 on crossings.
- **g.** The flops of all sixteen segments are now ordered together, and
  each segment takes its own number of flops from that order in turn.
  A segment then holds four or five whole leaves, so the segments cross
  between branches 7 times and between leaves 65 times in all, and the
  top holds 29 hold buffers on scan inputs. Each segment keeps its length
  (115 or 116 flops) and the chains their count.
- **h.** The sign-off run of layout g failed its clock slew at TT: 80
  clock pins over 60 ps, the worst 164.2 ps at ``scan_lockup_6``. Each
  latch had kept its place beside its segment's old tail, far from the
  leaf that now clocks it. It now moves beside its segment's last flop,
  and the tree stage legalizes it there. This is the release's layout.

Figures
-------

The table below compares the layouts of this record with release 1.2.
Sign-off figures are the sign-off command's, flat figures those of
``make checks-sta`` on the sign-off runs' parasitics, and power is the
sign-off command's at TT over the power window (581.875 to 6,549.375 ns
of the workload run).

==============================================  ==============  ==============  ==================
figure                                          release 1.2     r045            target
==============================================  ==============  ==============  ==================
tile setup at SS, sign-off                      +39.1 ps        +39.0 ps        at least +34.1 ps
tile hold at FF, sign-off                       +11.6 ps        +7.0 ps         at least 0
tile hold buffers                               719             420             at most 450
tile cell area                                  4,668.0 um2     4,645.5 um2
tile power, TT                                  2.280 mW        2.289 mW
top setup at SS, sign-off                       +82.0 ps        +116.6 ps       at least +77.0 ps
top hold at FF, sign-off                        +8.2 ps         +8.5 ps         at least 0
top hold buffers                                875             230             at most 550
hold buffers on the top's scan inputs           589             24              at most 200
links of top segments between branches          266             7               at most 112
top cell area                                   2,149.3 um2     2,109.8 um2
flat setup at SS                                +28.6 ps        +48.0 ps        at least +23.6 ps
flat hold at SS and FF                          +24.0, +11.6    +19.5, +6.5     at least 0
top registers' mean less the tiles' mean        +4.0 ps         -5.3 ps         within 10 ps
latest sink                                     457.2 ps        454.4 ps        at most 480 ps
skew over the registers of both levels          59.0 ps         58.2 ps         at most 100 ps
lead of the drivers of tile inputs, FF          17.3 ps         27.0 ps         at most 32 ps
lag of the takers of tile outputs, FF           -8.6 ps         -15.8 ps        at most 10 ps
neighbouring tiles' register means, FF          1.7 ps          1.9 ps          at most 5 ps
SRAM clock lead, FF                             25.0-39.8 ps    24.6-42.0 ps    at least 13 ps
SRAM clock lead, SS                             50.3-70.8 ps    50.7-74.6 ps    under 96 ps
clock slew at TT, sign-off                      39.1 ps         43.5 ps         at most 60 ps
combined drop at 1.25 x peak, VDD and VSS       1.014, 1.372%   0.964, 1.317%   3%
                                                without tiles
SLVT share of all cells                         10.1%           11.2%           at most 32%
==============================================  ==============  ==============  ==================

Every target of release 1.2 holds. The tile's sign-off run ended SIGNOFF
PASS with 28 checks passed. The top's ended SIGNOFF FAIL with 27 checks
passed and its mutant draw open (23 of 30, as before), and failed two
checks that only a full ``make signoff`` satisfies: ``levels``, because
the tile's GDS had been written again after the tile's own run (the
database was byte for byte the same), and ``record``, whose recorded
figures were release 1.2's. Without the tile's run the top's power read
50.5 mW, the SRAMs alone, and its drop left the tiles' current out, so
the top's power and the combined drop are taken from the release run
(r046: 68.82 mW, 1.012% and 1.370%). The scan shift runs of both levels and the four-state run
passed on these layouts, and the lead of the drivers of tile inputs at
FF rose by 9.7 ps with the earlier strip, inside its limit.

Worst paths
-----------

The flow's ten worst setup endpoints after the ECO were timed again by
sign-off's timer on sign-off's parasitics. On the top the two readings
agree within 1.3 ps on all ten, which are the links from the tiles'
south and inner outputs into their neighbours. The table below lists
them in ps.

========================================  ========  ========  ==========
endpoint                                  flow      sign-off  difference
========================================  ========  ========  ==========
``u_tile_r1_c0/south_in[18]``             +117.4    +116.8    -0.7
``u_tile_r1_c1/south_in[18]``             +117.6    +117.0    -0.6
``u_tile_r2_c0/corner_south_in[1]``       +117.9    +116.6    -1.3
``u_tile_r2_c1/corner_south_in[1]``       +119.7    +119.7    0.0
``u_tile_r1_c1/inner_in[1]``              +119.9    +120.0    +0.1
``u_tile_r2_c1/inner_in[1]``              +121.7    +120.9    -0.8
``u_tile_r2_c0/inner_in[1]``              +122.1    +120.8    -1.2
``u_tile_r1_c0/inner_in[1]``              +122.1    +121.8    -0.3
``u_tile_r1_c0/south_in[110]``            +123.0    +122.3    -0.7
``u_tile_r1_c1/south_in[110]``            +123.5    +122.8    -0.7
========================================  ========  ========  ==========

On the tile the ten are the scan outputs, which sign-off reads 32.0 to
32.5 ps better, from the timers' reading of the reference register's
clock (r043). Sign-off's own worst endpoints are link outputs
(``north_out[118]`` at +39.0 ps), which the flow reads at +30.6 ps: the
router credits the launching register's clock path in common with the
reference register, which is longer for these, so the gap shrinks to 8
to 12 ps there.

========================================  ========  ========  ==========
endpoint                                  flow      sign-off  difference
========================================  ========  ========  ==========
``scan_out[0]``                           +10.8     +43.2     +32.4
``scan_out[2]``                           +11.6     +44.0     +32.4
``scan_out[3]``                           +12.5     +45.0     +32.5
``scan_out[8]``                           +12.8     +45.3     +32.5
``scan_out[10]``                          +14.2     +46.6     +32.4
``scan_out[5]``                           +14.3     +46.4     +32.1
``scan_out[4]``                           +14.4     +46.5     +32.1
``scan_out[7]``                           +14.4     +46.4     +32.0
``scan_out[6]``                           +14.5     +46.5     +32.0
``scan_out[13]``                          +15.4     +47.6     +32.2
========================================  ========  ========  ==========

Hold classes
------------

The hold buffers of both levels by class are listed below, against
release 1.2.

=======================================  ===========  ===========  ===========  ===========
class                                    tile, r042   tile, r045   top, r042    top, r045
=======================================  ===========  ===========  ===========  ===========
SRAM inputs                              -            -            32           25
tile inputs                              75           11           -            -
tile outputs                             29           4            -            -
top ports                                -            -            210          164
scan shift paths                         613          405          592          29
other register to register               2            0            41           12
total                                    719          420          875          230
=======================================  ===========  ===========  ===========  ===========

The tile's scan class keeps most of its buffers. Its chains are still
regrouped by leaf alone, and the links between its gated leaves stay
under the 10 ps margin at FF. The top's port class holds the hold
budgets of its stream, ring and reset inputs, which are unchanged.

Not run
-------

The hand-off views, ``make timing-reports`` and ``make ir-reports`` were
left for the release run (r046).
