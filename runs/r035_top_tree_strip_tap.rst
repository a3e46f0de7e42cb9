.. ===========================================================================
.. r035_top_tree_strip_tap.rst
.. Second tree design of release 1.2: strip tap, gates without leaves
.. ===========================================================================

=================================================================
r035 Second tree design: strip tap, gates driving their registers
=================================================================

The second design of the top's tree keeps the placement of r034 (every
standard cell of the top in the south strip, stray gated registers moved
to their gate's median) and changes where the strip's branch leaves the
trunk.

Design
------

A strip tap, a BUFx16f on the spine 2 um below the southern row's tap, is
fed by the same net as that tap, so the strip shares the trunk with every
tile as far as the taps. It drives six cells in the strip: a side cell on
each side for the ungated registers, and a gates cell for each unit
(ingress, packer) on each side, at the middle of that unit's gates. The
side cells drive leaf buffers that the stage places itself, one for each
run of at most 32 ungated registers taken in order of x, because the
tree builder's three levels under a side cell left the ungated registers
about 24 ps late. Each gate drove its 32 or 64 registers directly, with
its size, ICGx3 to ICGx8DC, chosen for the balance. The target took the
tiles' mean rather than their latest register: the tile's slow view gives
202.1 ps to the latest register without derate, and flat at SS the tiles'
registers average 194.8 ps after their clock pins (r034), so the target is
the view's figure less 7.3 ps.

Intermediate trials of the tree stage, not routed, are listed below; each
figure is the estimate after repair, against the target.

=============================================  ================================
trial                                          top's registers
=============================================  ================================
gates driven straight from the strip tap       26 loads on the tap, ungated
                                               registers 79 ps late
one gates cell for both units of a side        ingress 17 ps before the packer
a gates cell for each unit, tree builder's     every branch 19 to 25 ps late
leaves under the side cells
gates without leaves, own ungated leaves       +7.6 ps, 451.1 to 477.0 ps
=============================================  ================================

Routed and flat figures
-----------------------

The last trial was routed with no router violation. Flat at SS and FF
every clock figure met its target, as below.

=============================================  =============  =============  ============
figure                                         r032 and r033  r034           r035
=============================================  =============  =============  ============
top registers less tiles' registers, SS mean   +86.2 ps       +25.5 ps       -1.1 ps
same at FF                                     +33.3 ps       -16.8 ps       -0.9 ps
latest sink, SS                                588.5 ps       481.8 ps       448.9 ps
skew over the registers of both levels, SS     191.0 ps       82.1 ps        54.4 ps
lead of tile-input drivers, FF                 44.7 ps        22.5 ps        4.4 ps
lag of tile-output takers, FF                  34.7 ps        -15.5 ps       7.9 ps
SRAM lead, SS                                  66 to 77 ps    45.0 to 74.0   48.3 to 75.0
SRAM lead, FF                                  37 to 44 ps    20.6 to 41.8   23.3 to 42.5
flat setup, SS                                 +28.6 ps       +28.6 ps       +28.6 ps
flat hold, SS and FF                           +24.0, +11.6   +18.2, +8.3    +24.0, +11.6
hold buffers of the top                        2,203          926            883
=============================================  =============  =============  ============

The sign-off command failed the layout on two checks:

::

  FAIL  electrical   7 of 13 items passed
          fail slew/func/SS: 9 pins over; worst _12327_/B 0.5013 ns (at most 0.32)
  FAIL  clocks       14 of 16 items passed
          fail slew/func/TT: 80.685 ps (at most 60),
          u_ingress.g_slice[1].g_side[1].half_q[21]$_SDFF_PP0_/CLK; 1167 of 2039 pins over

A clock gate's own output stage drives 32 or 64 registers too slowly for
the 60 ps slew limit at TT, whatever its size, so nearly every gated
register was over. The nine data pins over the slew limit lie on nets
that routing left long, which the ECO, with timing repair alone, did not
touch. The estimate read the strip's branches 8.7 ps later, against the
tiles, than flat timing did (+7.6 against -1.1 ps), mostly on the strip
tap's long net.

The next design (r036) puts one leaf buffer back behind each gate, sized
for the balance, aims the strip 8.7 ps after the tiles' mean on the
estimate, and lets the ECO repair slew and load on data nets before
timing.
