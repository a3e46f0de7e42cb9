.. ===========================================================================
.. specification.rst
.. Union-find decoder mesh specification
.. ===========================================================================

=====================================
Union-find decoder mesh specification
=====================================

1 Design
========

The decoder mesh (``ufd_mesh``) decodes one stabilizer type of a rotated
surface-code patch with union-find over a window of 24 measurement rounds. It
is built in ASAP7 at 800 MHz as one top level that holds eight identical
hardened tiles (``ufd_tile``), sixteen 256x64 single-port SRAMs, the syndrome
ingress, the window sequencer, the correction packer and one node of the
chip's 8-bit configuration ring.

Each tile is an array of 8 columns by ``ROWS`` rows of processing elements
(``ufd_pe``), one element per site. The tiles form 2 columns by 4 rows, so the
mesh has 16 columns and ``4*ROWS`` rows. ``ROWS`` is 5, the number of rows
that brought the tile nearest its planned 26,000 cells in trial synthesis, so
the largest supported distance is ``4*ROWS+1`` = 21. Smaller odd distances
down to 3 are selected through the ring.

The mesh accepts one round every 800 cycles and returns the corrections of a
window at most 19,200 cycles after the window's last syndrome beat.

1.1 Parameters
--------------

The parameters below are defined once, in the package ``ufd_pkg``. Every other
width follows from them.

=====================  ==================  =====================================
name                   value at ROWS = 5   meaning
=====================  ==================  =====================================
``ROWS``               5                   element rows in a tile
``MESH_ROWS``          20                  ``4*ROWS``
``MESH_COLS``          16                  mesh columns
``LAYERS``             24                  rounds in a window
``D_MAX``              21                  ``4*ROWS+1``
``REC_W``              24                  vertex record bits
``LINK_W``             18                  link word bits
``ROOT_W``             14                  root identifier bits
``QUIET_LAG``          5                   cycles from a command to the one its flag decides
``EXPAND_CYCLES``      17                  ``3*ROWS+2``, one layer of expansion
``MOVE_CYCLES``        36                  ``6*ROWS+6``, one layer transfer
``BUDGET_MAX``         18,500              largest sweep budget in cycles
=====================  ==================  =====================================

2 Decoding graph
================

2.1 Sites and qubits
--------------------

A distance-d patch (d odd) has ``d*d`` data qubits at (x, y), x and y from 0
to d-1, numbered ``q = y*d + x``. The sites of the decoded stabilizer type form
``d-1`` rows of ``(d+1)/2`` sites. Site (r, c) is the check whose top-left
data qubit is at ``x0 = 2c - 1 + (r mod 2)``, ``y0 = r``, and it measures the
qubits among (x0, r), (x0+1, r), (x0, r+1) and (x0+1, r+1) that lie inside the
patch.

The active patch occupies mesh rows 0 to d-2 and mesh columns 0 to (d-1)/2.
An element outside it is inactive: it never holds a defect, never grows and is
never a neighbor.

2.2 Edges
---------

Every data qubit is one edge of the decoding graph. Each element has a
diagonal side ``sigma``, which is -1 on even rows and +1 on odd rows. Site
(r, c) has four in-layer neighbors, listed below with the qubit that each edge
stands for.

==================  ===================  ===========================
neighbor            site                 qubit
==================  ===================  ===========================
straight north      (r-1, c)             (2c, r)
diagonal north      (r-1, c+sigma)       (2c + sigma, r)
straight south      (r+1, c)             (2c, r+1)
diagonal south      (r+1, c+sigma)       (2c + sigma, r+1)
==================  ===================  ===========================

The qubit of a north edge is the qubit of the same edge seen as a south edge
from the neighbor. At d = 21 there are 209 straight and 190 diagonal edges,
and 42 qubits lie in one check of the decoded type only.

Rows 0 and d-2 also have one boundary edge each: qubit (2c, 0) for row 0 (the
north boundary) and qubit (2c, d-1) for row d-2 (the south boundary). The
other ``d-1`` boundary qubits differ from these by a stabilizer of the other
type, so the decoder never corrects them.

In time, vertex (r, c, t) of layer t is joined to (r, c, t-1) and (r, c, t+1)
by time edges, which stand for measurement errors. The window's bottom is
closed: layer 0 has no edge below it. The window's top is open: layer 23 has a
top edge to the time boundary.

2.3 Ownership
-------------

Each element owns its straight-south edge (S), its diagonal-south edge (D)
and, on rows 0 and d-2, its boundary edge (B). The element on row d-2 has no S
or D edge. Each element also owns the top edge of its layer-23 vertex (C).
The correction frame carries S, D and B of every element. C is not in the
frame: it becomes the carry described in section 5.6.

2.4 Root identifiers
--------------------

A root identifier is 14 bits: ``{layer+1 [13:9], row [8:4], column [3:0]}``,
with row and column of the mesh. The value 0 is no site. It stands for the
boundary, both the lateral boundary and the time boundary, and is the least
identifier.

3 Vertex record and link word
=============================

3.1 Record
----------

A vertex record is 24 bits. Eight records, one element row, fill exactly
three SRAM words. The fields are listed below.

=========  ===========  ========================================================
bits       field        meaning
=========  ===========  ========================================================
[23:10]    ``root``     least identifier known in the vertex's cluster
[9:7]      ``parent``   direction of the parent in the cluster tree (3.2)
[6:5]      ``grow``     growth count, 0 to 2
[4]        ``defect``   detection event of this vertex
[3]        ``par_up``   subtree parity received from the child in layer t+1
[2]        ``par_dn``   subtree parity received from the child in layer t-1
[1]        ``par_lat``  subtree parity received from in-layer children
[0]        ``odd``      the vertex's cluster is odd
=========  ===========  ========================================================

The subtree parity of a vertex is ``sub = defect ^ par_up ^ par_dn ^
par_lat``. It is not stored.

An edge is fully grown when the growth counts of its ends add to 2 or more.
A boundary edge or the top edge has one end, so it is fully grown when that
end's count is 2.

3.2 Parent codes
----------------

The parent field holds one of the codes below. When several candidates offer
the same least root, the lowest code wins.

====  ==========  =============================================================
code  name        parent
====  ==========  =============================================================
0     ``NONE``    none: the vertex is its cluster's root
1     ``BND``     the lateral boundary (rows 0 and d-2)
2     ``UP``      the vertex in layer t+1, or the time boundary in layer 23
3     ``DN``      the vertex in layer t-1
4     ``SN``      straight north
5     ``DGN``     diagonal north
6     ``SS``      straight south
7     ``DGS``     diagonal south
====  ==========  =============================================================

3.3 Link word
-------------

Each element drives one 18-bit link word to its four in-layer neighbors. Its
low 14 bits carry the root during a ``ROOT`` round and the parent code at all
other times, so that a receiver can tell whether it is the sender's parent.
The fields are listed below. Every field but ``sub`` comes straight from a
register through the one multiplexer.

=========  ===================================================================
bits       field
=========  ===================================================================
[17:16]    ``grow`` of the layer in work
[15]       ``odd`` of the layer in work
[14]       ``sub`` of the layer in work
[13:0]     ``root`` during ``ROOT``, else ``{11'b0, parent}``
=========  ===================================================================

4 Element state
===============

Each element holds two vertex records of its site: the layer in work (W) and
the other held layer (O), which is the layer just below or just above W. The
tile keeps the layer numbers of W and O. The element also holds the items
below.

=================  ====  ======================================================
item               bits  use
=================  ====  ======================================================
syndrome history   24    raw syndromes of the rounds not yet expanded
last syndrome      1     raw syndrome of the previous window's last round
carry              1     correction through the top, for the next window
tentative S D B C  4     corrections gathered in the current sweep
committed S D B C  4     corrections of the last complete sweep
=================  ====  ======================================================

5 Decoding algorithm
====================

The window sequencer issues one command a cycle to all tiles, which execute it
in lockstep. The commands that change vertex state are defined here by what
every active element does in one cycle. All updates in a cycle use the values
registered at its start. A command reports a change when any register that it
may write takes a new value.

5.1 Expansion
-------------

``EXPAND`` of layer t writes the initial record of layer t of every element to
the SRAMs, taking the oldest round from the history. The defect is the raw
syndrome of round t XOR that of round t-1, where round -1 is the last syndrome
register. For t = 0 the carry is XORed in as well. The initial record is
``root`` = own identifier at layer t, ``parent`` = ``NONE``, ``grow`` = 0,
``defect``, the three parity bits 0, and ``odd`` = ``defect``. Inactive
elements write a zero defect. Expansion runs for t = 0 to 23 and empties the
history.

5.2 Growth
----------

``GROW``: every W vertex with ``odd`` = 1 increments ``grow``, which saturates
at 2.

5.3 Root broadcast
------------------

``ROOT``: each W vertex takes the least of the candidates below, each offered
only where its edge exists and is fully grown. If the least candidate is below
its own root, the vertex takes it as its root and sets ``parent`` to the
candidate's code.

===========  ===============================================================
code         candidate
===========  ===============================================================
``BND``      0, on rows 0 and d-2
``UP``       0 in layer 23 (the top edge), else the root of O where O is above
``DN``       the root of O where O is below
``SN``       root of the straight-north neighbor (link)
``DGN``      root of the diagonal-north neighbor (link)
``SS``       root of the straight-south neighbor (link)
``DGS``      root of the diagonal-south neighbor (link)
===========  ===============================================================

At the same time each O vertex compares the root of W at its site, where their
time edge is fully grown. If that root is below its own, O takes it and points
its parent to W (``UP`` where W is above, else ``DN``).

Roots only decrease, and a parent changes only when its root decreases, so
the parent links always form a forest.

5.4 Parity convergence
----------------------

``PARITY`` updates the parity and ``odd`` fields of both held layers:

- W ``par_lat`` becomes the XOR of ``sub`` over the in-layer neighbors whose
  parent is this vertex (a straight-north neighbor with parent ``SS``, a
  diagonal-north neighbor with ``DGS``, a straight-south neighbor with ``SN``,
  a diagonal-south neighbor with ``DGN``).
- Where O is above W, W ``par_up`` becomes ``sub`` of O if O's parent is
  ``DN``, else 0, and O ``par_dn`` becomes ``sub`` of W if W's parent is
  ``UP``, else 0. Where O is below, ``par_dn`` of W and ``par_up`` of O are
  updated the same way.
- ``odd`` of a vertex becomes ``sub`` if its parent is ``NONE``, 0 if its
  parent is ``BND`` or is ``UP`` in layer 23, and the ``odd`` of its parent
  where the parent is held (the link word's ``odd`` for an in-layer parent, the
  other held vertex for a time parent). Otherwise it is unchanged.

5.5 Fused peeling
-----------------

``SAMPLE`` gathers the corrections of the W layer into the tentative bits. An
edge is corrected when the end whose parent lies across it has ``sub`` = 1.

- S toggles when the vertex's parent is ``SS`` and its ``sub`` is 1, or the
  straight-south neighbor's parent is ``SN`` and that neighbor's ``sub`` is 1.
- D toggles likewise with ``DGS`` and the diagonal-south neighbor's ``DGN``.
- B toggles when the parent is ``BND`` and ``sub`` is 1.
- C toggles in layer 23 when the parent is ``UP`` and ``sub`` is 1.

``COMMIT``, at the end of every sweep, copies the tentative bits to the
committed bits and clears the tentative ones. Every layer is W exactly once in
a sweep, so a sweep that changes nothing leaves the committed bits equal to
the peeling of the final forest. A cluster whose root is still odd leaves its
parity unmatched, which only happens in a flagged window.

5.6 Carry and window edges
--------------------------

``DRAIN`` copies committed C into the carry register, which flips the layer-0
defect of the next window at the same site. A core reset clears the carry and
the last syndrome register, so the first window after a reset has no carry and
compares its round 0 with zero.

6 Window schedule
=================

6.1 Steps and sweeps
--------------------

A sweep visits every layer once as W, upward (layers 0 to 23) or downward
(23 to 0). Sweeps alternate direction, starting upward. Each visit is a step.
While going up O is W-1, and while going down O is W+1. At the end layers the
pair left by the previous step is kept, so the first step of a sweep holds the
same pair as the last step of the previous one, the second step only swaps W
and O, and the other 22 steps move one layer. A step issues, in this order:

#. the transfer: nothing in the first step, ``SWAP`` in the second, ``MOVE``
   of the entering layer in the others, which stores O, loads the entering
   layer into O and swaps W and O;
#. one ``GROW``;
#. ``ROOT`` rounds until quiet or the cap;
#. ``PARITY`` rounds until quiet or the cap;
#. one ``SAMPLE``.

The sequencer issues one command a cycle. The change flag of a command
issued in cycle n decides the command issued in cycle ``n+QUIET_LAG``. A phase
of rounds therefore ends when the flag of a round that changed nothing has
returned: a phase whose first unchanged round is round k (from 0) issues
``min(cap, k + QUIET_LAG)`` rounds, and the rounds after round k change
nothing, because a round is a function of the state alone. The caps follow
the active patch: ``cap_root = 2*(d-1) + QUIET_LAG`` and ``cap_parity =
4*(d-1) + QUIET_LAG``.

The last ``SAMPLE`` of a sweep is followed by ``COMMIT`` and ``QUIET_LAG-2``
cycles of ``NOP``, after which the flag of the last ``PARITY`` round is known
and the next sweep can start. A sweep changes something when any of its
``GROW``, ``ROOT`` or ``PARITY`` commands reported a change.

6.2 Decode of a window
----------------------

The decode of a window issues ``CLEAR``, then ``EXPAND`` of layers 0 to 23,
each ``EXPAND_CYCLES`` after the previous, then ``LOAD`` of layer 1 and
``LOAD`` of layer 0 (each ``MOVE_CYCLES``), which leaves W = 0 and O = 1.
Sweeps then run until one changes nothing (the window has converged) or the
sweep budget is used up.

The budget counts cycles from the first command of the first sweep, and it is
used up when the count is equal to or above the budget. Before each step the
sequencer compares the count with the budget, and if the budget is used up it
abandons the sweep, without ``COMMIT``. After the end of a
sweep it ends the decode if the sweep changed nothing (the window has
converged) or the budget is used up. A window that ends without converging is
flagged. The count advances by the cycles of each step, which are its
transfer (0, 1 or ``MOVE_CYCLES``), 1 for ``GROW``, the rounds of both phases
and 1 for ``SAMPLE``, and by ``QUIET_LAG-1`` at each end of a sweep. A window
that converges in the sweep during which the count passes the budget is not
flagged.

The decode ends with ``DRAIN``, which moves the committed corrections to the
correction packer once its frame buffer is free.

6.3 Latency
-----------

The worst case at the largest budget is derived below for ROWS = 5. A step is
abandoned only at its start, so a decode can overrun its budget by at most one
step, which at d = 21 is ``MOVE_CYCLES + 1 + cap_root + cap_parity + 1`` = 36 +
1 + 45 + 85 + 1 = 168 cycles, plus one sweep end of 4.

=======================================================  =========
phase                                                    cycles
=======================================================  =========
round delivery to the tiles                              8
``CLEAR`` and expansion, 1 + 24 x 17                     409
two ``LOAD`` commands, 2 x 36                            72
sweeps, at most ``BUDGET_MAX``                           18,500
overrun of one step and one sweep end                    172
drain, frame of 12 beats and margin                      39
total                                                    19,200
=======================================================  =========

The reset default of the budget is ``BUDGET_MAX``.

7 Streams
=========

7.1 Syndrome rounds
-------------------

A round is ``ROWS`` beats of 64 bits. Beat k carries mesh rows 4k to 4k+3, 16
bits a row, row 4k+j in bits [16j+15:16j] and column 0 in the low bit of each
row. ``tlast`` marks the last beat of a round and ``tuser`` the first beat of
a window's first round. Bits of inactive sites must be 0.

A window is 24 rounds. A round whose first beat has ``tuser`` set starts a new
window, and the rounds of an unfinished window are discarded. A round without
``tuser`` after a full window also starts a new window. A ``tuser`` where no
window starts, or ``tuser`` or ``tlast`` on the wrong beat, counts a framing
error. The round ends after ``ROWS`` beats in every case.

7.2 Correction frames
---------------------

A frame is ``2*ROWS+2`` beats: a header, ``2*ROWS`` edge beats and a boundary
beat. ``tuser`` marks the header and ``tlast`` the boundary beat. The beats are
listed below.

==============  ================================================================
beat            bits
==============  ================================================================
header          [7:0] window number since the core reset, [12:8] distance,
                [13] flagged, [14] first window after a reset, [23:16] sweeps
                completed (saturating at 255), other bits 0
edge beat b     [15:0] S of row 2b, [31:16] D of row 2b, [47:32] S of row 2b+1,
                [63:48] D of row 2b+1, column 0 in the low bit of each field
boundary        [15:0] B of row 0, [31:16] B of row d-2, other bits 0
==============  ================================================================

A set bit means that the qubit of that edge is to be flipped. Bits of edges
that do not exist are 0.

8 Configuration and resets
==========================

8.1 Configuration
-----------------

The distance and the sweep budget live in the ring's register file. The ring
domain sends the whole set to the core over a four-phase request and
acknowledge handshake, again and again, so a change reaches the core within a
few ring cycles. The core takes a snapshot of the received set when the first
round of a window is delivered and decodes that window with it, so a write
during a window applies from the next window. After a core reset the core
uses the second set that arrives, because the first may have been loaded in
the ring domain while the core was still in reset, before a later write.

8.2 Resets
----------

Each domain has its own active-low reset input, ``rst_n`` for ``clk`` and
``ring_rst_n`` for ``ring_clk``. Both assertion and release are synchronized
to the domain's clock by two flops. Internal flops use synchronous resets,
and every clock gate is held open while its domain is in reset.

In the core, the synchronized reset first clears the registered stream
outputs (``s_axis_syn_tready``, ``m_axis_cor_tvalid``) and the rest of the
core enters reset one cycle later. The stream outputs stay low until both have
been released. A beat that completes on the edge at which they fall is taken
by the logic behind the port and then lost in the reset. No port accepts a
transfer while the logic behind it is in reset.

A core reset alone discards the window being collected, the window being
decoded and any frame not yet sent, clears the carry, the last syndrome
registers, the window number and the status counters, and forgets the
configuration. ``tready`` stays low until the ring domain's next
configuration set arrives. A ring reset alone returns the register file to its
reset values, drops any ring packet in flight, and the reset values reach the
core with the next handshake, so they apply from the next window.

9 Clocks, modes and test
========================

The design has the clocks below. Every clock has 10 ps hold and 35 ps setup
uncertainty in both modes, with 5% on-chip variation on cells and nets.

============  ============  ========  ========  ==============================
clock         port          func      shift     relation
============  ============  ========  ========  ==============================
``clk``       ``clk``       1.25 ns   10 ns     core
``ring_clk``  ``ring_clk``  10 ns     10 ns     asynchronous to ``clk``
============  ============  ========  ========  ==============================

Mode ``func`` holds ``scan_en`` and ``scan_mode`` at 0 and mode ``shift``
holds both at 1. The design has full scan with mux-D flops and clock gates
whose test enable is ``scan_en``. A tile has 16 chains of 233 or 234 flops,
each ended by a negative-level lockup latch. The mesh has 16 core chains and
one chain in the ring domain, listed below. The scan flops have an inverting
output only, so every stage inverts and a chain's polarity follows its
length.

=================  ==========================================================
chain              path
=================  ==========================================================
core, i = 0 to 15  ``scan_in[i]``, 100 or 101 top flops, a lockup latch, the
                   tiles in the order r3_c0, r2_c0, r1_c0, r0_c0, r0_c1,
                   r1_c1, r2_c1, r3_c1, one top flop, ``scan_out[i]``
                   (1,964 to 1,973 stages)
ring, i = 16       ``scan_in[16]``, 145 ring-domain flops, ``scan_out[16]``
=================  ==========================================================

A tile's chain ends on its lockup latch, whose half-cycle path cannot meet
the 40% output budget of ``scan_out`` at the functional period, so each core
chain ends on one more top flop. ``scan_en`` is buffered as a tree at each
level.

The two reset synchronizers are bypassed under ``scan_mode``, and the two
handshake requests (``cfg_req_q``, ``status_req_q``) are held
by it. These, and the four two-flop synchronizers of the configuration and
status handshakes, keep plain flops and are not in the chains, so that no
chain ends on a synchronizer's first stage.

10 Floorplan
============

10.1 Tile
---------

The tile is a 4:3 rectangle whose core holds the synthesized cell area at
58%. At five rows the synthesized tile is 3,192.9 um2, so the core is
5,504.5 um2 and the die 88.2 x 66.2 um. The tile routes on M2 to M6. Its pins
are placed as below, so that abutted tiles face each other across the
channels.

==================================  =========  ==========================================
pins                                layer      place
==================================  =========  ==========================================
``north_out``, ``north_in``         M5         north edge, word k over element column k,
                                               between the M5 straps
``south_out``, ``south_in``         M5         south edge, each word at the x of the
                                               matching north word
``inner_out``                       M4         inner edge, word lr beside element row lr
``inner_in``                        M6         inner edge, at the height of ``inner_out``
``corner_north_in``,                M6         inner edge, outer quarter of the first
``corner_south_in``                            and last element rows
``clk``                             M4         inner edge, mid-height
SRAM, command, syndrome,            M4         outer edge, scan ports beside the band of
correction, status, straps, scan,                flops of their chain
reset
==================================  =========  ==========================================

10.2 Top
--------

The tiles abut in 2 columns by 4 rows with 10 um channels between rows and a
12 um channel between the columns, the east column mirrored (MY). Each flank
holds a column of eight SRAMs, 4 um from the tiles, the west flank mirrored
(MY) and the east flank unmirrored, with their pins toward the array. The
flank is 8 x 42 + 7 x 1 = 343 um tall and sets the core height. The width is
set by the flanks and the array, 2 x (16.72 + 4) + 2 x 88.2 + 12 = 229.8 um.
The top routes to M7, and M8 and M9 carry only power.

The array of five-row tiles is 4 x 66.2 + 3 x 10 = 294.6 um tall, which
leaves a strip of about 48 um under it for the ingress, sequencer, packer and
ring node. The stream, ring, scan and reset ports are on the south edge, with
``clk`` at its centre. The flat utilization at the floorplan counts the cells
of both levels and the SRAMs over the core and is listed below.

==============================  ============
item                            area (um2)
==============================  ============
top cells (4,548)               768.3
tile cells, 8 x 3,192.9         25,543.2
SRAMs, 16 x 16.72 x 42          11,235.8
core, 229.8 x 343.2             78,868.7
flat utilization                47.6%
==============================  ============

11 Clock tree and power grid
============================

11.1 Clock insertion
--------------------

Clock insertion is budgeted flat at the slow corner in derated terms. The
top's tree runs from the south pin up a spine in the central channel, to taps
at each tile row and along the row channels to the flanks. Each tile's clock
pin faces the spine. The budget is listed below.

==================================  =========
segment                             budget
==================================  =========
port driver                         25 ps
clock pin to tile clock pins        250 ps
tile clock pin to tile registers    265 ps
5% late derate on both              26 ps
margin                              34 ps
total                               600 ps
==================================  =========

11.2 Power grid
---------------

The tile has M1 and M2 rails and M5 and M6 straps at a 5.4 um pitch, and its
supply pins are its M6 straps. The top lands M7 straps on them and carries M8
and M9 as a mesh of 1.4 um straps, a VSS and a VDD strap every 5 um, fed
from alternating VDD and VSS bumps at a 50 um pitch through 16 um landings
on M9. Each landing crosses three straps of its net. The buffer that
clocks an SRAM pair stands in the flank gap at the middle of the pair's
clock pins, where the gap carries M5 straps of both nets.

The static drop limit of 3% at 1.25 times the peak-load power is shared by
where the drop arises, 2.4% to the top and 0.6% to the tile. Static drop is
linear in current, so each level is held to its share divided by 1.25 at the
peak-load power itself, 1.92% at the top and 0.48% in the tile. The power
window is the decode of the workload's first window, in which every active
vertex has a detection event and grows. Independent events at 10% leave
about two thirds of the vertices ungrown, so they do not reach the stated
peak load.

11.3 Tile port budgets
----------------------

The root hop crosses a tile channel from flop to flop in one cycle. The
sending tile's link word leaves the root register through one multiplexer and
a buffer and is valid 250 ps after the clock, and the receiving tile has the
remaining 1.0 ns for the least-of-candidates compare. The tile's port budgets
follow from that and from registers on both sides of every other port.

====================================  ============  ==========================================
ports                                 budget        reason
====================================  ============  ==========================================
link outputs                          1,000 ps out  valid 250 ps after the clock
link and corner inputs                250 ps in     arrive 250 ps after the clock
commands, syndromes, distance, reset  500 ps in     top register and wire
corrections, status                   750 ps out    wire and top register
SRAM requests                         750 ps out    flank wire and SRAM setup
SRAM read data                        500 ps in     SRAM access with its 10% derate and wire
straps                                50 ps in      tied at the top, static
====================================  ============  ==========================================
