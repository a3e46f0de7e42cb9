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
mesh has 16 columns and ``4*ROWS`` rows. ``ROWS`` is 6, so the largest
supported distance is ``4*ROWS+1`` = 25, the patch of 13 by 24 sites that the
requirements name. Smaller odd distances down to 3 are selected through the
ring.

The mesh accepts one round every 800 cycles and returns the corrections of a
window at most 19,200 cycles after the window's last syndrome beat.

1.1 Rows per tile
-----------------

The requirements accept 5 to 7 rows per tile after trial synthesis. The
trials were made with the element of release 1.0. The tile synthesized to
24,429, 29,061 and 33,645 cells at five, six and seven rows (r001). Five
rows came nearest the tile's planned 26,000 cells and were built first, but
no outline of the five-row top reaches its planned 52% flat utilization.
The flank of eight SRAMs sets the top's core height, and the two flanks and
the tile array set its width, so the five-row top started at 47.6% (r006),
and 52% would need a core narrower than the flanks and the array. Six rows
put more cells under the same flank height. A provisional six-row tile gave
51.0% with 1 um gaps in the flank (r003), and the six-row top with the
flank's gaps cut to 0.096 um starts at 52.0% (section 10.2). Six rows also
build the distance-25 patch of the requirements, where five rows stop at
distance 21, and bring the whole mesh nearer its planned 223,000 cells.
``ROWS`` is therefore 6.

1.2 Size
--------

The requirements estimate 15,000 cells for the top's own logic. The top
synthesizes to about a third of that, because the SRAM sequencing sits in
each tile's control (``ufd_tile_ctrl``). Every tile drives its own SRAM pair
through its SRAM port (interface, section 5) in step with the element rows
whose records it moves, so the top only wires each pair to its tile and keeps
the syndrome ingress, the window sequencer, the correction packer and the
ring node. No logic is added to reach the estimate, and the top's locked
ceiling of 30,000 cells stands. The planned and synthesized sizes are listed
below.

=========================  ==========  ======================  =====================
level                      planned     five rows, release 1.0  six rows, release 1.1
=========================  ==========  ======================  =====================
tile                       26,000      24,429 (r001)           30,350 (r032)
top's own logic            15,000      4,548 (r019)            5,011 (r032)
mesh, eight tiles and top  223,000     199,980                 247,811
=========================  ==========  ======================  =====================

The six-row tile of release 1.0 synthesized to 29,061 cells (r001, r025).
The element of release 1.1 adds the parity logic of O, the wider
multiplexer of the link word and the unclaimed roots of the expansion
records, which bring the tile to 30,350 cells, about 4% more (run r032,
Layouts and sign-off of release 1.1 in the working build).

1.3 Parameters
--------------

The parameters below are defined once, in the package ``ufd_pkg``. Every other
width follows from them.

=====================  ==================  =====================================
name                   value at ROWS = 6   meaning
=====================  ==================  =====================================
``ROWS``               6                   element rows in a tile
``MESH_ROWS``          24                  ``4*ROWS``
``MESH_COLS``          16                  mesh columns
``LAYERS``             24                  rounds in a window
``D_MAX``              25                  ``4*ROWS+1``
``REC_W``              24                  vertex record bits
``LINK_W``             18                  link word bits
``ROOT_W``             14                  root identifier bits
``QUIET_LAG``          5                   cycles from a command to the one its flag decides
``EXPAND_CYCLES``      20                  ``3*ROWS+2``, one layer of expansion
``MOVE_CYCLES``        21                  ``3*ROWS+3``, one layer transfer
``DRAIN_CYCLES``       8                   ``ROWS+2``, the drain of the element rows
``BUDGET_MAX``         18,400              largest sweep budget in cycles
``DEFER_LAYERS``       12                  upper layers of a window, ``(D_MAX-1)/2``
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
from the neighbor. At d = 25 there are 299 straight and 276 diagonal edges,
and 50 qubits lie in one check of the decoded type only.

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
with row and column of the mesh. Four values are no site, as listed below.
The edge values rank below every identifier, because ``layer+1`` is at least
1, and all ones ranks above them, because ``layer+1`` is at most 24.

==========  ===============================================================
value       stands for
==========  ===============================================================
0           the top edge of layer 23
1           the lateral boundary in the window's upper ``DEFER_LAYERS``
            layers, 12 to 23
2           the lateral boundary in layers 0 to 11
16383       an unclaimed vertex (all ones)
==========  ===============================================================

An unclaimed vertex holds no defect and has not joined a cluster, so it
never offers itself as a root. Only a vertex that holds a defect starts with
its own identifier (section 5.1), so the only values that can win a root
compare are those of defects and of the edges.

The root that a cluster settles to tells how its window treats it. A root
of 0 or 1 means that the cluster has reached the top edge, or the lateral
boundary in an upper layer, and the cluster is deferred to the next window
(section 5.6). Every other cluster is corrected in its window.

3 Vertex record and link word
=============================

3.1 Record
----------

A vertex record is 24 bits. Eight records, one element row, fill exactly
three SRAM words. The fields are listed below.

=========  ===========  =================================================================
bits       field        meaning
=========  ===========  =================================================================
[23:10]    ``root``     least identifier known in the vertex's cluster, all ones while
                        the vertex is unclaimed (2.4)
[9:7]      ``parent``   direction of the parent in the cluster tree (3.2)
[6:5]      ``grow``     growth count, 0 to 2
[4]        ``defect``   detection event of this vertex
[3]        ``par_up``   subtree parity received from the child in layer t+1
[2]        ``par_dn``   subtree parity received from the child in layer t-1
[1]        ``par_lat``  subtree parity received from in-layer children
[0]        ``odd``      the vertex's cluster is odd
=========  ===========  =================================================================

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
0     ``NONE``    none: the vertex is its cluster's root or is unclaimed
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

Each element drives one 18-bit link word to its four in-layer neighbors. The
high four bits carry the growth count, cluster parity and subtree parity of
the layer in work (W, section 4). The low 14 bits carry the root of W during
a ``ROOT`` round. At all other times they carry the parent codes of both
held layers and the subtree and cluster parity of the other held layer (O),
so that a receiver can tell whether it is the sender's parent in either
layer and can settle the parity of O (section 5.4). The fields are listed
below. Every field except the two ``sub`` bits comes straight from a
register, and bits [13:0] pass through one multiplexer.

=========  ===============  ===================================================
bits       carried in       field
=========  ===============  ===================================================
[17:16]    every cycle      ``grow`` of W
[15]       every cycle      ``odd`` of W
[14]       every cycle      ``sub`` of W
[13:0]     ``ROOT`` rounds  ``root`` of W
[13:8]     other cycles     0
[7]        other cycles     ``odd`` of O
[6]        other cycles     ``sub`` of O
[5:3]      other cycles     ``parent`` of O
[2:0]      other cycles     ``parent`` of W
=========  ===============  ===================================================

4 Element state
===============

Each element holds three vertex records of its site: the layer in work (W),
the other held layer (O), which is the layer just below or just above W, and
P. P holds the layer that enters the pair at the next step, or the one that
has just left it, and takes no part in the rounds. The tile keeps the layer
numbers of all three. The element also holds the items below.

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

5.1 Expansion and layer transfers
---------------------------------

``EXPAND`` of layer t writes the initial record of layer t of every element to
the SRAMs, taking the oldest round from the history. The defect is the raw
syndrome of round t XOR that of round t-1, where round -1 is the last syndrome
register. For t = 0 the carry is XORed in as well. The initial record has
``parent`` = ``NONE``, ``grow`` = 0, ``defect``, the three parity bits 0 and
``odd`` = ``defect``. Its ``root`` is the vertex's own identifier at layer t
where ``defect`` is 1, and all ones (unclaimed) where ``defect`` is 0.
Inactive elements write a zero defect. Expansion runs for t = 0 to 23 and
empties the history.

The tile moves records between the elements and the SRAMs with the commands
below. A rotation gives W the record of P, O that of W and P that of O, with
their layer numbers, in one cycle.

==============  ==============================================================
command         action
==============  ==============================================================
``SWAP``        exchanges the records of W and O and their layer numbers
``ROTATE``      rotates the records, with no SRAM access
``LOAD`` of t   rotates, then reads layer t into P. Nothing is written to the
                SRAMs.
``MOVE`` of t   rotates, then writes P, the record that O held, to the words
                of its own layer and reads layer t into P. The two layers
                differ in parity, so the write and the read use different
                SRAMs.
==============  ==============================================================

P is a chain through the element rows toward row 0. After its rotation a
``LOAD`` or ``MOVE`` runs in the background for ``MOVE_CYCLES``, while the
rounds of its step work on W and O. Cycles are counted from the one in which
the elements rotate, and each is named by the register that it loads. The
tile's address register takes word w of the entering layer's row i at the
end of cycle 3i+w, and its address and write-data registers take word w of
P's row 0 at the end of cycle 3i+w+3. The SRAM captures both one cycle
later, and a read word reaches its slot register at the end of cycle
3i+w+2. P shifts by one row at the end of cycle 3i+5, taking the three
slots in at the last row, so every shift finds its row complete and writes
out nothing that has not been sent. The last shift falls in cycle 20, and
the next rotation can follow in cycle 21.

After ``ROTATE``, P holds the layer that has just left the pair, and that
layer's words are stale until a later ``MOVE`` writes P back. No command
reads them in between (section 6.1). The three ``LOAD`` commands that start
every decode (section 6.2) replace all three records with layers that
``EXPAND`` has just written, whatever the elements held before.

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
``BND``      1 in layers 12 to 23, else 2, on rows 0 and d-2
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

Roots only decrease (the first root of an unclaimed vertex is a decrease
from all ones), and a parent changes only when its root decreases, so the
parent links always form a forest.

Only a vertex that holds a defect starts with an identifier, so the root
that a cluster settles to is the least of the identifiers of its defects and
the values of the edges that it has reached (section 2.4). An unclaimed
vertex takes the root of the first cluster that reaches it over a fully
grown edge, and it offers nothing lower, so growth never moves a root.
Parent links are re-pointed only where two clusters merge or a cluster
reaches the boundary.

5.4 Parity convergence
----------------------

``PARITY`` updates the parity and ``odd`` fields of both held layers:

- W ``par_lat`` becomes the XOR of ``sub`` of W over the in-layer neighbors
  whose W parent is this vertex (a straight-north neighbor with parent
  ``SS``, a diagonal-north neighbor with ``DGS``, a straight-south neighbor
  with ``SN``, a diagonal-south neighbor with ``DGN``).
- O ``par_lat`` becomes the XOR of ``sub`` of O over the in-layer neighbors
  whose O parent is this vertex, with the same pairs of codes, read from the
  O fields of the link words.
- Where O is above W, W ``par_up`` becomes ``sub`` of O if O's parent is
  ``DN``, else 0, and O ``par_dn`` becomes ``sub`` of W if W's parent is
  ``UP``, else 0. Where O is below, ``par_dn`` of W and ``par_up`` of O are
  updated the same way.
- ``odd`` of a vertex becomes ``sub`` if its parent is ``NONE``, 0 if its
  parent is ``BND`` or is ``UP`` in layer 23, and the ``odd`` of its parent
  where the parent is held. For an in-layer parent this is the link word's
  ``odd`` of W (bit 15) in W and its ``odd`` of O (bit 7) in O. For a time
  parent it is the other held vertex. Otherwise it is unchanged.

5.5 Fused peeling
-----------------

``SAMPLE`` gathers the corrections of the W layer into the tentative bits. A
W vertex whose root is 0 or 1 belongs to a deferred cluster (section 2.4). It toggles none of S, D and B, and its C toggles where it
holds a defect. Every other vertex corrects an edge when the end whose
parent lies across it has ``sub`` = 1.

- S toggles when the vertex's parent is ``SS`` and its ``sub`` is 1, or the
  straight-south neighbor's parent is ``SN`` and that neighbor's ``sub`` is 1.
- D toggles likewise with ``DGS`` and the diagonal-south neighbor's ``DGN``.
- B toggles when the parent is ``BND`` and ``sub`` is 1.

``COMMIT``, at the end of every sweep, copies the tentative bits to the
committed bits and clears the tentative ones. Every layer is W exactly once in
a sweep, so a sweep that changes nothing leaves the committed bits equal to
the peeling of the final forest. A cluster whose root is still odd leaves its
parity unmatched, which only happens in a flagged window.

``CLEAR``, the first command of every decode, sets the tentative and
committed bits of every element to 0. It leaves the carry, which
``EXPAND`` of layer 0 still reads.

5.6 Carry and window edges
--------------------------

``DRAIN`` copies committed C into the carry register, which flips the layer-0
defect of the next window at the same site. C holds, at each site, the parity
of the defects that deferred clusters hold there over all layers, so the next
window sees every event of a deferred cluster again in its layer 0. Each such
event is taken as reaching the window's top through the time edges of its
site, which the frame does not carry. A core reset clears the carry and the
last syndrome register, so the first window after a reset has no carry and
compares its round 0 with zero.

The window's top is open, so a cluster that reaches the top edge stops
growing there, although beyond the top it could still meet a cluster that
the window has already closed on the lateral boundary. Two events in layer
20, joined by a chain of ten data errors on column 5, the first three edges
from the north boundary, are an example. The first closes on the boundary
and the second on the top, four time edges up, before either reaches the
other. Corrected in its window, the first would go to the north boundary,
and the next window would pair the second with the south boundary, a
logical error (design review, section 10). Both clusters are deferred
instead, and the next window decodes the two events with 24 layers above
them. A cluster that closes on the lateral boundary in layers 0 to 11 is at
least 13 time edges below the top, and is corrected in its window.

5.7 Changes in release 1.1
--------------------------

Release 1.0 gave every vertex its own identifier as its initial root. Its
``PARITY`` rounds read the in-layer parent links of W alone, so ``par_lat``
and the ``odd`` bit taken from an in-layer parent were recomputed only in W.
Run r021 (Flagged windows of the model at d = 25) decoded 500 windows at
each of five error rates from 0.1% to 2% and found that the model flagged
between 0.4% and 11.0% of them. Root identifiers rise with the layer, so a
cluster that grew one layer down took its new bottom vertex as root. Parent
links were re-pointed as that identifier spread, while the subtree parity of
the re-pointed vertices still described the old links. Where the new
identifier entered a layer held as O over a time edge, the in-layer parity
of that layer was not recomputed, and the stale odd bit kept the cluster
growing. In window 58 at 0.1% the root moved down one layer every two
sweeps until the sweep budget ran out.

Release 1.1 changes the element in two parts and the step in a third. Each
is listed below with the part of the cause that it removes.

==============  =====================================  ===========================================
part            change                                 part of the cause removed
==============  =====================================  ===========================================
root identity   Only a vertex that holds a defect      A cluster that grows one layer down no
                starts with its own identifier as      longer takes its new bottom vertex as
                root, and every other vertex starts    root, so growth re-points no link.
                unclaimed (sections 2.4 and 5.1).
O parity        ``PARITY`` also recomputes             A link that a merge or the boundary
                ``par_lat`` and ``odd`` of O from      re-points in O over a time edge no longer
                the in-layer parent links of O,        leaves stale in-layer parity in O until O
                which the link word carries outside    is W again.
                ``ROOT`` (sections 3.3 and 5.4).
parity burst    Every step issues ``QUIET_LAG``        ``GROW`` no longer reads ``odd`` bits of W
                ``PARITY`` rounds after the transfer   that were last set a sweep earlier, while
                and before ``GROW`` (section 6.1).     the layer just left already holds the new
                                                       parity of the cluster.
==============  =====================================  ===========================================

The vertex record stays 24 bits and the link word 18 bits, and no wire is
added between elements. The caps and the sweep budget stay as they were.

The two element parts alone left ``odd`` bits stale when ``GROW`` read them.
``odd`` is left unchanged where the parent is not held, and ``GROW`` came
before ``ROOT`` and ``PARITY`` in a step, so a cluster that spans layers went
on growing for a sweep or two after it had become even. Two defects two
layers apart at one site show it (design review, row 5.2), and in the model
one window in 1,000 at 0.5% stayed flagged (run r030). The burst removes
that case. It has a fixed length, so it adds exactly ``QUIET_LAG`` cycles to
every step and 5 cycles to the latency bound of section 6.3, which stays
within 19,200 cycles. A full ``PARITY`` phase before ``GROW`` (the
parity-first schedule of run r021) would add up to ``cap_parity`` cycles and
need a smaller budget. Growing only after a quiet sweep (the settle schedule
of run r021) flagged more windows at 1% and 2% under both rules (run r030).
Run r030 (Growth rule of release 1.1 in the model) gives the figures of the
three parts against release 1.0 on the same windows.

6 Window schedule
=================

6.1 Steps and sweeps
--------------------

A sweep visits every layer once as W, upward (layers 0 to 23) or downward
(23 to 0). Sweeps alternate direction, starting upward. Each visit is a step.
While going up O is W-1, and while going down O is W+1. At the end layers the
pair left by the previous step is kept, so the first step of a sweep holds the
same pair as the last step of the previous one and the second step only swaps
W and O. Each of the other steps rotates into W the layer that P holds, and
each step from the third to the 23rd reads the layer of the step after it
into P. A step issues, in this order:

#. the transfer: nothing in the first step, ``SWAP`` in the second,
   ``ROTATE`` in the last, and ``MOVE`` of the next step's layer in the
   others (section 5.1);
#. a burst of exactly ``QUIET_LAG`` ``PARITY`` rounds;
#. one growth round: one ``GROW``, ``ROOT`` rounds until quiet or the cap
   and ``PARITY`` rounds until quiet or the cap;
#. one ``SAMPLE``.

A step that issues ``MOVE`` lasts ``MOVE_CYCLES`` at least. Where its
``SAMPLE`` comes earlier, the sequencer issues ``NOP`` until ``MOVE_CYCLES``
cycles have passed since the ``MOVE``, so the next rotation finds P complete.
Upward, the last step's ``ROTATE`` leaves layer 21 in P, which the third step
of the downward sweep rotates back into W, and downward it leaves layer 2 in
P for the next upward sweep.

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

The growth round adds half an edge to every odd cluster in W, and its phases
claim the sites reached and settle their parity. Every layer is W once a
sweep, so an odd cluster grows by half an edge in every direction, in its
layer and in time alike, once a sweep, which is the pace of union-find. An
event k edges from the nearest boundary therefore needs 2k+2 sweeps for k of
2 or more (26 at k = 12), and 3 at k = 1. A quiet step takes 21 cycles and a quiet sweep 498 at d = 25, so the
budget of 18,400 cycles holds 36 quiet sweeps. The chain of 12 data errors
from the north boundary converges in 26 sweeps and 13,018 cycles (r049).

6.2 Decode of a window
----------------------

The decode of a window issues ``CLEAR``, then ``EXPAND`` of layers 0 to 23,
each ``EXPAND_CYCLES`` after the previous, then ``LOAD`` of layers 1, 0 and 2
(each ``MOVE_CYCLES``), which leaves W = 0, O = 1 and P = 2.
Sweeps then run until one changes nothing (the window has converged) or the
sweep budget is used up.

The budget counts cycles from the first command of the first sweep, and it is
used up when the count is equal to or above the budget. Before each step the
sequencer compares the count with the budget, and if the budget is used up
it abandons the sweep, without ``COMMIT``. After the end of a
sweep it ends the decode if the sweep changed nothing (the window has
converged) or the budget is used up. A window that ends without converging is
flagged. The count advances by the cycles of each step, which are its
transfer (0 or 1), ``QUIET_LAG`` for the burst, 1 for ``GROW``, the rounds
of both phases, 1 for ``SAMPLE`` and, in a step that issues ``MOVE``, the
``NOP`` cycles up to ``MOVE_CYCLES``, and by ``QUIET_LAG-1`` at each end of
a sweep. A window
that converges in the sweep during which the count passes the budget is not
flagged.

The decode ends with ``DRAIN``, which moves the committed corrections to the
correction packer once its frame buffer is free.

Only ``COMMIT`` sets committed bits after ``CLEAR``, so a window whose budget
is used up before the last step of its first sweep drains an all-zero frame,
is flagged and leaves the carry at 0. The ring sets no lower limit on the
budget and stores every value from 0 to ``BUDGET_MAX`` as written
(interface, section 4.2). A budget
of 0 ends the decode before its first step, and a budget of 400 cycles at
d = 25 ends it before the last step of the first sweep even in a window
without defects, whose steps before the last take 476 cycles.

6.3 Latency
-----------

The worst case at the largest budget is derived below for ROWS = 6 and
d = 25, counted from the edge that transfers a window's last syndrome beat to
the edge that transfers its last correction beat, with the correction sink
ready. The budget is checked only before a step and at the end of a sweep,
and the last check that passes leaves at least 1 cycle of it, so at most
``BUDGET_MAX - 1`` cycles of sweeps precede the last step. That step can
then run its growth round at the caps of d = 25, ``1 + QUIET_LAG + 1 +
cap_root + cap_parity + 1`` = 1 + 5 + 1 + 53 + 101 + 1 = 162 cycles with its
transfer and its burst of ``PARITY`` rounds, and where it is the last step
of a sweep the sweep end follows.

=======================================================  =========
phase                                                    cycles
=======================================================  =========
round buffer, delivery and window start                  3
``CLEAR`` and expansion, 1 + 24 x 20                     481
three ``LOAD`` commands, 3 x 21                          63
sweeps while the budget holds, ``BUDGET_MAX - 1``        18,399
last step at the caps, 1 + 5 + 1 + 53 + 101 + 1          162
sweep end, ``COMMIT`` and 3 ``NOP``                      4
drain of 6 element rows and a frame of 14 beats          25
total                                                    19,137
=======================================================  =========

A window whose last syndrome beat arrives after the frame of the window
before has left, with the sink ready, has a latency of exactly the 572
cycles of the fixed rows above (3 + 481 + 63 + 25) and the cycles that its
sweep budget counts (section 6.2), and the bench checks this for every such
window against the reference model's count.

The 63 cycles left to the 19,200 of the requirements are the margin. The
reset default of the budget is ``BUDGET_MAX``, which is also the largest
value that the ring accepts.

The ``budget_end`` run of the bench (``make latency-check``) decodes a window
built so that a step at both caps starts after exactly ``BUDGET_MAX - 1``
cycles of sweeps and ends its sweep. Detection events on every other site of
a serpentine path in layer 0 join into one cluster. Forty pillars in layers
4 to 11, joined in turn at layers 11 and 4, carry the least identifier of
the window along them by about one pillar a sweep, until it enters the path,
whose step then runs its growth round at both caps. Three paths of events in
layers 15, 18 and 22 lengthen earlier steps so that this step, the last of
sweep 34, starts at count 18,399. The window measured 19,137 cycles on the
RTL, the bound of the table above, with every row met (r049).

7 Streams
=========

7.1 Syndrome rounds
-------------------

A round is ``ROWS`` beats of 64 bits, 6 beats at ROWS = 6. Beat k carries mesh
rows 4k to 4k+3, 16 bits a row, row 4k+j in bits [16j+15:16j] and column 0 in
the low bit of each row. ``tlast`` marks the last beat of a round and
``tuser`` the first beat of a window's first round. Bits of inactive sites
must be 0.

A window is 24 rounds. A round whose first beat has ``tuser`` set starts a new
window, and the rounds of an unfinished window are discarded and leave the
last syndrome and the carry unchanged. A round without ``tuser`` after a full
window, or as the first round after a core reset, also starts a new window. A
``tuser`` where no window starts, ``tuser`` or ``tlast`` on the wrong beat, or
a last beat without ``tlast`` counts one framing error. The round ends after
``ROWS`` beats in every case and stays in its window.

7.2 Correction frames
---------------------

A frame is ``2*ROWS+2`` beats (14 beats): a header, ``2*ROWS`` edge beats and
a boundary beat. ``tuser`` marks the header and ``tlast`` the boundary beat.
The beats are listed below.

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
that do not exist are 0. The frame of a window holds the corrections of the
clusters that its decode closed, and those of its deferred clusters come in
the frames of later windows (section 5.6). The last window before the
stream stops therefore leaves its deferred events uncorrected until further
rounds arrive (integration notes, section 1).

8 Configuration and resets
==========================

8.1 Configuration
-----------------

The distance and the sweep budget live in the ring's register file. The ring
domain sends the whole set to the core over a four-phase request and
acknowledge handshake, again and again, so a change reaches the core within 12
ring cycles of the write's byte 3. The core takes a snapshot of the received
set when the first round of a window is delivered and decodes that window with
it, so a write during a window applies from the next window. After a core
reset the core uses the second set that arrives, because the first may have
been loaded in the ring domain while the core was still in reset, before a
later write.

8.2 Resets
----------

Each domain has its own active-low reset input, ``rst_n`` for ``clk`` and
``ring_rst_n`` for ``ring_clk``. Both assertion and release are synchronized
to the domain's clock by two flops. Internal flops use synchronous resets,
and every clock gate is held open while its domain is in reset.

In the core, the synchronized reset first clears the registered stream outputs
and the rest of the core enters reset one cycle later, so
``s_axis_syn_tready`` and ``m_axis_cor_tvalid`` are low from the third rising
edge of ``clk`` after ``rst_n`` falls, and the other core outputs from the
fourth. The stream outputs stay low until both have been released. A beat that
completes on the edge at which they fall is taken by the logic behind the port
and then lost in the reset. No port accepts a transfer while the logic behind
it is in reset.

A core reset alone sets the core's state as listed below.

=====================================  =================================================
state                                  after a core reset
=====================================  =================================================
round being assembled in the ingress   discarded
syndrome history, last syndrome        0 in every element, so the window being
                                       collected is discarded
window schedule                        idle with no round counted, so the window being
                                       decoded is discarded
tentative and committed S D B C        0 in every element
carry                                  0
change flags                           0
frame not yet sent                     discarded
window number, status counters         0
first-window bit of the frame header   set for the next frame
configuration                          forgotten (section 8.1)
records of W, O and P                  not cleared
layer numbers of W, O and P            not cleared
SRAM contents                          not cleared
=====================================  =================================================

What the reset does not clear is set again before it is read. The next
decode writes all 24 layers with ``EXPAND``, and its three ``LOAD`` commands
replace the three records and set their layer numbers (section 5.1).
``tready`` stays low until the ring domain's next configuration set arrives.

A ring reset alone returns the register file to its reset values, drops any
ring packet in flight, and the reset values reach the core with the next
handshake, so they apply from the next window.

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
whose test enable is ``scan_en``. A tile has 16 chains of 348 or 349 flops
(r049), each ended by a negative-level lockup latch. The mesh has 16 core
chains and one chain in the ring domain, listed below. The scan flops have an
inverting output only, so every stage inverts and a chain's polarity follows
its length. Chains are stitched by location after global placement and
reordered at both levels once the clock tree stands. Each chain keeps its
flops, ports and latch. A tile's chain closes on the flop with a reset of
its band nearest its ``scan_out`` port, ahead of its lockup latch, so that
the tile's scan outputs are known once reset ends (r048). The chain takes
its other flops leaf by leaf in the order in which it first reaches each
leaf of the tree, with the last flop's leaf last, so that most links join
flops of one leaf and need no hold buffer (r023). The top's segments
of the core chains are ordered together once the strip's branches are
balanced. Their flops are taken by branch and by leaf, latest first on
the estimated late arrival at SS, and each segment takes its own number
of flops from that order in turn. A segment therefore holds a few whole
leaves, and every link between leaves or branches runs towards an
earlier clock on the estimate (7 links between branches and 65 between
leaves in r045). Each lockup latch moves beside its segment's last flop
and onto its leaf, and each chain closes on a top flop with a reset, so that
``scan_out`` is known once reset ends.

=================  ==========================================================
chain              path
=================  ==========================================================
core, i = 0 to 15  ``scan_in[i]``, 115 to 117 top flops, a lockup latch, the
                   tiles in the order r3_c0, r2_c0, r1_c0, r0_c0, r0_c1,
                   r1_c1, r2_c1, r3_c1, one top flop, ``scan_out[i]``
                   (2,900 to 2,909 flops and 9 latches, r049)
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

The tile is a 4:3 rectangle whose core held the synthesized cell area at
58% when its outline was frozen. The synthesized tile of release 1.1 is
3,919.8 um2, so the core is 6,768.0 um2 (95.310 x 71.010 um) and the die
97.470 x 73.170 um, or 7,131.9 um2 (r032). The die limit holds that outline,
so the floorplan keeps it. The tile with the third record synthesizes to
4,432.2 um2 and starts at 65.5%, over the 58% of the requirements, and it
routes at 78.9% with its cells, taps and buffers (r049, listed as pending).
The tile routes on M2 to M6. It has 1,167 signal pins (interface, section
5), placed as
below, so that abutted tiles face each other across the channels.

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

The die area goal is release 1.1's outline, at most 7,132 um2, which the
tile keeps.

10.2 Top
--------

The tiles abut in 2 columns by 4 rows with 9.966 um channels between rows and
an 8.604 um channel between the columns, the east column mirrored (MY). Each
flank holds a column of eight SRAMs, 4.0 um from the tiles, stacked at a
42.096 um pitch that leaves 0.096 um between neighbors. The west flank is
mirrored (MY) and the east flank unmirrored, with their pins toward the array.
The flank is 336.7 um tall and sets the core height. The flanks and the array
need a width of 2 x (16.72 + 4.0) + 2 x 97.470 + 8.604 = 244.98 um, under
the 248.25 um that 52% asked for in release 1.1. The core then took the
nearest whole number of sites, 248.238 x 336.690 um, and the die is
252.558 x 341.010 um, or 86,124.8 um2 (r041). The die limit holds that
outline, so the floorplan keeps its core width, and the flat utilization
with the tiles of the third record starts at 56.9%, over the 52% of the
requirements (r049, listed as pending). The top routes to M7, and M8 and M9
carry only power.

The array of six-row tiles is 4 x 73.170 + 3 x 9.966 = 322.6 um tall. Its
top edge stands 2.16 um below the core's, which leaves a strip of 11.86 um
under the array for the ingress, sequencer, packer and ring node, against
17.2 um in release 1.0. The stream, ring, scan and reset ports are on the
south edge, with ``clk`` at its centre. The flat utilization at the
floorplan counts the cells of both levels and the SRAMs over the core and is
listed below (r049).

==============================  ============
item                            area (um2)
==============================  ============
top cells (5,070)               864.6
tile cells, 8 x 4,432.2         35,457.7
SRAMs, 16 x 16.72 x 42          11,235.8
core, 248.24 x 336.69           83,579.3
flat utilization                56.9%
==============================  ============

The die area goal is release 1.1's outline, at most 86,125 um2. The split
of the top's clock gates by side in release 1.2 added 45 cells and 4.0 um2,
which rounded up to whole sites would have widened the core by one site
(0.054 um) and missed the goal by 18 um2.

11 Clock tree and power grid
============================

11.1 Clock tree
---------------

The core clock enters at ``clk`` in the middle of the south edge. One tree
reaches the tiles, the SRAMs and the top's own registers, and the tree
stage builds it by script from the positions of the pins, gates and
registers that it finds in the placed layout. Only the ring clock's tree
is left to the tree builder. The tree is drawn over the routed floorplan in
the clock tree picture of the documents' images
(``doc/images/mesh_clock.png``), beside the routed layout.

11.1.1 Trunk and branches
~~~~~~~~~~~~~~~~~~~~~~~~~

The trunk has a root buffer beside the clock pin and a spine up the middle
of the central channel, with a repeater wherever a wire would exceed
100 um. The spine ends at the input of an H of taps, 100 um below the
middle of the tile rows. Each node of the H stands at the middle of the taps
that it drives, so every tap lies at the same wire length from the H's
input. Each tap stands at the height of its row's two tile clock pins,
which face the spine from both sides of the central channel. The points of
the tree and what each drives are listed below.

========================  ========================================  ===============================================
point                     place                                     drives
========================  ========================================  ===============================================
root                      beside ``clk``, in the south strip        the spine
H input                   spine, 100 um below the H's centre        the H
H node                    spine, middle of its taps                 two taps, or two nodes
tap, row r                spine, at row r's tile clock pins         the clock pins of both tiles of row r
strip tap                 spine, 2 um below the spine's last        the side, takers and gates cells
                          cell, fed by that cell
SRAM branch, row r        beside tap r, fed by the tap's input      a flank cell at each flank
flank cell                flank gap, beside an SRAM pair's pins     the clock pins of the pair
side cell, west or east   south strip, at the middle of the side's  the leaf buffers of the side's other
                          other ungated registers                   ungated registers
takers cell, west or      south strip, at the middle of the side's  the leaf buffers of the side's takers
east                      takers of tile outputs
leaf buffer               south strip, at the middle of its run     a run of at most 32 registers of one
                                                                    branch
gates cell                south strip, at the middle of one unit's  that unit's clock gates on that side
                          gates on one side
clock gate                at the middle of its registers            its leaf buffers
gate leaf                 at the middle of its run                  a run of at most 32 of the gate's
                                                                    registers
========================  ========================================  ===============================================

The strip tap hangs on the spine's last net, beside the cell that drives
it, so that the H's nets carry nothing but the H. Hung on the southern
half's node, the strip tap put the southern tile rows 6 to 8 ps after the
northern ones (r036), and on the southern leg of the H's centre net 5 ps
(r040). The top's registers therefore share the trunk with every tile as
far as the spine, and the part of their clock that the on-chip variation
acts on separately is what follows it, for the tiles the H's three levels.
The strip tap drives eight cells in the strip directly, and each of them
starts one branch: on each side a side cell, a takers cell, and a gates
cell for the ingress's and for the packer's gates. A strip cell and side
cells between the strip tap and the branch cells made the branches later
and no closer (r037).

11.1.2 Sinks of the top
~~~~~~~~~~~~~~~~~~~~~~~

Every register and clock gate of the top stands in the south strip. The
tile's port budgets (interface, section 5) place the top's registers there,
and the placement holds every standard cell of the top in the strip
during global placement. The groups of sinks and their branches are
listed below.

=============================  ==========  =========================  ================================
group                          registers   place                      clock
=============================  ==========  =========================  ================================
ingress slices, west halves    6 x 32      west end of the strip      west ingress gates cell
ingress slices, east halves    6 x 32      east end of the strip      east ingress gates cell
packer groups, west halves     6 x 64      west of the clock pin      west packer gates cell
packer groups, east halves     6 x 64      east of the clock pin      east packer gates cell
packer capture, sequencer's    201         along the strip            takers cell and leaf buffers of
quiet flag                                                            their side
sequencer, ingress framing     about 520   along the strip            side cell and leaf buffers of
and input stage, packer                                               their side
output, resets
ring node                      145         beside the ring ports      ``ring_clk``, the tree builder
SRAMs                          16          flanks                     SRAM branches of their row
=============================  ==========  =========================  ================================

The registers that face the tiles all stand in the strip. Those that drive
tile inputs are the ingress slice halves (``syn_bits``, ``syn_valid``),
the sequencer's command and distance registers (``cmd_*``,
``cfg_distance``) and the per-tile reset registers (``tile_rst_n_q``).
Those that take tile outputs are the packer's capture registers
(``data_q``, ``valid_q``) and the sequencer's quiet flag (``change_q``).
The tree stage finds these takers as the fanout of the tiles' output pins
through combinational cells, the scan outputs left out, and clocks them on
a branch of their own on each side (section 11.1.4). The sequencer's
command registers drive all eight tiles, and their side
follows the placement. No top register drives an SRAM pin, because every
SRAM request comes from a tile.

11.1.3 Clock gates
~~~~~~~~~~~~~~~~~~

The top has 24 clock gates, each beside the registers that it drives and
each on one side of the die. A round's slice of the ingress holds four mesh
rows, whose columns 0 to 7 go to the west tiles and columns 8 to 15 to the
east tiles, and a group of the packer holds one local row of every tile,
whose columns come from both tile columns in the same way. From release
1.2 each slice and each group is split into a west and an east half with
a gate of its own, with the same enable, because the halves stand up to
190 um apart. The placement moves a register whose x strays more than
30 um from the median of its gate's registers to that median, and the tree
stage moves each gate to the middle of its registers. Each gate drives its
registers through leaf buffers of at most 32 registers each, in runs by x,
all of one size (BUFx8, BUFx12f or BUFx16f) chosen with the gate's own
size (ICGx1 to ICGx3) for the balance below. A gate's own output stage is
too weak for the 60 ps clock slew limit at TT on 32 registers (r035), and
one leaf on a packer half's 64 registers put 704 clock pins over it
(r039). Every gate is held open while its domain is in
reset and, by its test enable ``scan_en``, in shift.

11.1.4 Balance
~~~~~~~~~~~~~~

The top's registers are balanced to the tiles' registers, whose mean late
arrival at SS is the arrival at the tile clock pins plus the tile's mean
delay from its clock pin to its registers. The tile's slow view gives the
delay to its latest register without derate, 202.1 ps at the trunk's
slew, and flat at SS with the derate the tiles' registers average 194.8 ps
after their clock pins (r034). The tree stage therefore aims each branch of
the strip at the tile clock pins' arrival plus the view's figure less
7.3 ps. The placement estimate reads the strip's branches against the
tiles differently from the extracted wires, 8.7 ps late in r035, 3.9 ps
late in r042 and 4.8 ps early in r045, as the strip's clock nets route,
so the branches aim 2.6 ps, the mean of the three, after the tiles' mean
on the estimate.

Each branch has an aim of its own against that target. The side cells'
registers aim at it. The gates cells aim 5 ps before it, because each
gated half takes its data straight from ungated registers of its unit
(the ingress's input stage, the packer's capture): gated halves 7 to
12 ps after the ungated registers took 1,165 hold buffers at global route
(r036). The takers cells aim 8 ps before it, because the top's path to
them has more wire than a tile's tree, and wire delay does not shrink at
FF as the cells' delay does: balanced at SS, 94 of the 201 takers lagged
the tiles' registers by more than 10 ps at FF, by up to 12.5 ps (r039).

A branch that is early on its aim by more than 8 ps gets delay cells in
front of its first cell, first a common line in front of the strip tap
while the latest branch is early, then one in front of each branch cell
at a time. The last cell of each line is chosen among BUFx2, BUFx3, BUFx4
and BUFx6f for the delay that brings its branch closest to its aim, and a
branch that was closer to its aim without its last delay cell loses that
cell. Each gate and its leaves then take the sizes that bring the gate's
registers closest to the target itself. No later stage moves a clock
cell: the route stage only reports the arrivals, and the ECO repairs data
paths alone.

The insertion is budgeted flat at SS in derated terms, as below. The
tiles' latest register is about 13 ps after their mean, so with the top's
registers balanced to that mean the latest sink stays a tile register as
long as the top's registers keep within about 13 ps of it. Release 1.2
aims at 480 ps for the latest sink, at most 100 ps of skew over the
registers of both levels, and a mean of the top's registers within 10 ps
of the tiles' mean.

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

11.1.5 Tile-facing registers and SRAMs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tile's port budgets assume, at FF, that the top's registers that drive
tile inputs lead the tiles' mean by at most 32 ps, that those that take
tile outputs lag it by at most 10 ps, and that each SRAM's clock leads the
mean of its own tile's registers by at least 13 ps at FF and by less than
96 ps at every corner (integration notes, section 4.1). The top's and the
tile's trees do not scale alike between the corners. Wire delay does not
shrink at FF as the cells' delay does, and the strip's delay cells shrink
more than the tile's tree (r034). With the strip tap on the spine, the
strip's branches carry delay cells in place of a long net, so the top's
registers, balanced to the tiles at SS, come before them at FF (22.0 ps on
the mean, r045). The drivers of tile inputs then lead the tiles' mean at FF
by at most 27.0 ps, and the takers of tile outputs, which aim 8 ps early at
SS (section 11.1.4), arrive 15.8 ps or more before it (r045). The register
means of neighbouring tiles differ by at most 1.9 ps at FF (r045).

The SRAMs are clocked early. Each row's SRAM branch leaves the trunk one
level above the row's tap, and delay cells hold each pair's lead over the
tiles' registers between 30 and 64 ps on the tree's estimate at SS, which
keeps the routed lead under the 96 ps that the read data's hold allows. An
SRAM balanced to the tiles' registers needs its 50 ps of hold, with the
10 ps of uncertainty, in buffers on every request pin (about 1,500 hold
buffers in the five-row top of release 1.0, r023). With a lead, the tiles'
clock-to-output and route cover part of that hold, and the read data leaves
the SRAM earlier by the same amount. The SRAM's one typical view gives the
same read time at every corner, so the read data's hold is least at SS:
the earliest read, 196 ps after the SRAM's clock with its early derate,
must come no earlier than the tile's 90 ps min budget of its read data
inputs and 10 ps of variation after the tile's mean arrival. The flank
SRAMs' timing rests on their typical view and is an estimate.

11.1.6 Scan shift
~~~~~~~~~~~~~~~~~

Shift runs at 10 ns through the same tree. Every clock gate of both levels
has ``scan_en`` as its test enable, so every gate passes every edge in
shift. Each core chain starts in the top's registers of the strip, runs
through the eight tiles and ends on one more top register. A lockup latch
follows the top's segment and ends each tile's segment, so every link
between the levels has half a cycle of hold against the skew between the
strip's and the tiles' clocks.
The ring chain is clocked by ``ring_clk`` alone.

11.2 Power grid
---------------

The static drop limit of 3% at 1.25 times the peak-load power is shared by
where the drop arises, 2.4% to the top and 0.6% to the tile. Static drop is
linear in current, so each level is held to its share divided by 1.25 at the
peak-load power itself, 1.92% at the top and 0.48% in the tile. The power
window is the decode of the workload's first window, in which every active
vertex has a detection event and grows. Independent events at 10% leave
about two thirds of the vertices ungrown, so they do not reach the stated
peak load. The drop analysis of both levels runs at 0.70 V, and every
percentage below is of that voltage. The shares are listed below.

=====  ==================  ========  ====================  ========
level  at 1.25 x peak      in mV     at peak, sign-off     in mV
=====  ==================  ========  ====================  ========
tile   0.6%                4.20      0.48%                 3.36
top    2.4%                16.80     1.92%                 13.44
=====  ==================  ========  ====================  ========

11.2.1 Load
~~~~~~~~~~~

The peak-load power of each level is taken from its sign-off power report
over the power window, and each SRAM counts 3 mW. The figures of the levels
of release 1.1, from their sign-off runs (r032), are listed below. The top's
own cells are the top's total less eight tiles and sixteen SRAMs.

=============================================  =============  ===========  ===============
load                                           power at peak  1.25 x peak  current, 1.25 x
=============================================  =============  ===========  ===============
tile                                           2.28 mW        2.85 mW      4.07 mA
SRAM, as counted                               3.00 mW        3.75 mW      5.36 mA
top with its tiles and SRAMs                   68.5 mW        85.6 mW      122.3 mA
top's own cells, within the line above         2.24 mW        2.80 mW      4.00 mA
=============================================  =============  ===========  ===============

Over its core of 6,768.0 um2 the tile draws 0.60 uA/um2 at 1.25 times peak.
An SRAM draws its 5.36 mA on 702 um2, about 13 times that density, so the
two flanks carry 48 of the top's 68.5 mW.

11.2.2 Layer resistance
~~~~~~~~~~~~~~~~~~~~~~~

The kit's technology LEF gives no resistance. The sheet resistances below
are the platform's per-length resistances at minimum width, from its
extraction rules (``rcx_patterns.rules``) and from its wire RC table
(``setRC.tcl``), multiplied by that width. The derivation takes the larger
value of each layer, and 0.401 ohm/sq for M8 and M9, which the sign-off
analysis counts (r019).

=====  =========  ================  ==============  =========
layer  width      extraction rules  wire RC table   used
=====  =========  ================  ==============  =========
M1     0.018 um   0.563 ohm/sq      1.268 ohm/sq    1.268
M2     0.018 um   0.535             0.832           0.832
M4     0.024 um   0.433             0.487           0.487
M5     0.024 um   0.456             0.463           0.463
M6     0.032 um   0.380             0.380           0.380
M7     0.032 um   0.400             0.401           0.401
M8     0.040 um   0.338                             0.401
M9     0.040 um   0.356                             0.401
=====  =========  ================  ==============  =========

The extraction rules give no via resistance. The wire RC table gives 17.2
ohm a cut for V1 to V3, 11.8 ohm for V4 and V5, 8.2 ohm for V6 and V7 and
6.3 ohm for V8. A wide cut is counted as one plain cut.

11.2.3 Tile grid
~~~~~~~~~~~~~~~~

The tile's grid carries the current of its cells up to its M6 straps, which
are its supply pins. The top's M7 straps land on every M6 strap of their net,
so the tile is fed on a lattice of 5.4 by 5.4 um for each net. On the top of
release 1.1, sign-off feeds the tile at the 234 VDD and 238 VSS landings of
the west column, and a second run of its IR check at the 221 VDD and 252
VSS landings of the mirrored east column (r032). The grid of the tile of
release 1.1 is listed below, with the counts of its VSS net (r032).

=============  ======  =========  ==========================  =====  ===========================================
element        layer   width      pitch                       count  connection
=============  ======  =========  ==========================  =====  ===========================================
rails          M1, M2  0.018 um   0.54 um, one a row pair     132    V1 every 0.036 um along the rail
straps         M5      0.120 um   5.4 um, pairs 0.072 apart   18     V2, V3 and V4 stack of 3, 2 and 2 cuts at
                                                                     every rail, 20.2 ohm
straps, pins   M6      0.288 um   5.4 um, pairs 0.096 apart   14     two wide V5 cuts at every M5 strap, 5.9 ohm
top's landing  M7      0.544 um   5.4 um                             4 x 7 V6 cuts on every M6 strap, 0.29 ohm
=============  ======  =========  ==========================  =====  ===========================================

Under a uniform load the worst point of each run lies midway between its
feeds, 2.7 um away. The drop that the derivation gives at 1.25 times peak,
with the current density of the tile of release 1.1 (0.60 uA/um2, r032), is
listed below.

==================================================  ===========  ========
run                                                 current      drop
==================================================  ===========  ========
rails to an M5 strap, M1 and M2 at 27.9 ohm/um      0.32 uA/um   0.033 mV
V2 to V4 stack at a crossing                        1.8 uA       0.035 mV
M5 strap to an M6 strap, 3.9 ohm/um                 3.2 uA/um    0.046 mV
V5 pair at a crossing                               18 uA        0.103 mV
M6 strap to an M7 landing, 1.3 ohm/um               3.2 uA/um    0.016 mV
uniform load, total                                              0.23 mV
==================================================  ===========  ========

A uniform load takes about a twentieth of the tile's 4.20 mV. The drop of
the tile is set instead by its clock buffers, each a point load on one pair
of 18 nm rails. The largest is the root buffer of the tile's tree (BUFx24),
which stands near the middle of the tile and draws 27.8 uW at peak (r032),
49.6 uA at 1.25 times peak. The estimate takes the worst place for it,
midway between two pairs of M5 straps, where half of its current runs
2.7 um each way on the rails, which gives 1.86 mV, and the via stacks add
0.50 mV. With the uniform load the estimate is 2.59 mV (0.37%) at 1.25
times peak, or 0.30% at peak, where sign-off reads 0.195% on VDD and 0.196%
on VSS at that buffer with the west column's feed points (r032). The
five-row tile of release 1.0 read 0.172% at a leaf buffer of about half
that power (r020).
The M5 pitch sets the rail run, so the drop grows about in proportion to
it, and the estimate reaches the tile's 4.20 mV near a 9 um pitch.

11.2.4 Top grid
~~~~~~~~~~~~~~~

The top carries the current of its cells, tiles and SRAMs up to M9, where
the bumps feed it. Its grid is listed below for each net.

=================  ======  ========  =======================  ==========================================
element            layer   width     pitch                    connection
=================  ======  ========  =======================  ==========================================
rails              M1, M2  0.018 um  0.54 um, one a row pair  V2 to V4 stacks to M5
core straps        M5      0.120 um  5.4 um                   two wide V5 cuts to M6
core straps        M6      0.288 um  5.4 um                   V6 arrays to M7
straps             M7      0.544 um  5.4 um                   4 x 7 V6 cuts on every tile M6 strap;
                                                              18 x 7 V7 cuts to M8, 0.065 ohm
mesh               M8      1.4 um    5.0 um                   12 x 12 V8 cuts to M9, 0.044 ohm
mesh               M9      1.4 um    5.0 um                   bump landings
flank straps       M5      0.120 um  2.16 um                  two V4 cuts on every SRAM M4 stripe
flank straps       M6      0.288 um  2.16 um                  V6 arrays to M7
=================  ======  ========  =======================  ==========================================

M8 and M9 carry only power. The VSS strap of each pair runs a quarter pitch
before each bump centre and the VDD strap a quarter pitch after it, so every
16 um landing crosses three straps of its net. The bumps stand at a 50 um
pitch over the whole outline and alternate between the rails in both
directions, which puts VDD on all four corners of the 5 x 7 array. The bumps
of each rail are listed below with their mean current at 1.25 times peak
(r032).

=====  =====  ===========  ==================
rail   bumps  feed points  current a bump
=====  =====  ===========  ==================
VDD    18     54           6.79 mA
VSS    17     51           7.19 mA
=====  =====  ===========  ==================

The flanks set the top's drop. A flank of eight SRAMs draws 30 mW at 1.25
times peak, 0.127 mA for each um of its 336.7 um height. In the bump column
beside a flank the bumps of one rail stand 100 um apart, so the SRAM farthest
from a bump of its rail lies about 50 um from it, and this holds at the
corners too, since the VSS bump nearest a corner is 70 um from the die's edge.
If the M9 straps over the flank alone carried that current along it, the drop
50 um from the bump would be ``j r L^2 / 2``, with j the current and r the
resistance for each um of flank height and L = 50 um. The top's 16.8 mV then
asks for r of at most 0.106 ohm/um, that is at least 3.8 um of M9 of each net
over the flank. Straps of 1.4 um every 5 um put three straps, 4.2 um, of each
net over a flank, which gives 15.2 mV (2.2%). The earlier grid of 1.6 um
straps in pairs every 10 um put one or two of each net over a flank, for which
the bound exceeds the share. With the flank clock buffers held in place, the
flow's own analysis of release 1.0 read 1.155% at peak on VSS with the
earlier grid and 0.664% with the present one (r019). The bound leaves out
the M8 straps, which spread the flank's current into the M9 straps over the
tile array, so sign-off reads about half of it (section 11.2.5).

11.2.5 Margins
~~~~~~~~~~~~~~

The drop that sign-off reads at peak, and the margin to each level's limit,
are listed below. The tile is read once with the feed points of the west
column and once with those of the mirrored east column. The combined drop
adds the tile's worst drop for its column to the top's drop at each tile,
at 1.25 times peak.

============================  ======  ========================  =====  ============
check                         limit   measured                  run    margin
============================  ======  ========================  =====  ============
tile, west, at peak           0.48%   0.195% VDD, 0.196% VSS    r032   0.284 points
tile, east, at peak           0.48%   0.194% VDD, 0.199% VSS    r032   0.281 points
top, at peak                  1.92%   0.623% VDD, 0.943% VSS    r032   0.977 points
combined, at 1.25 x peak      3%      1.022% VDD, 1.374% VSS    r032   1.626 points
============================  ======  ========================  =====  ============

The top's worst node on VDD is the clock buffer of the SRAM pair of tile
row 2 on the west flank, ``clk_sram_r2_c0``, which stands in the gap
between the flank and the tiles. On VSS it is the corner SRAM
``u_sram_r3_c1_odd`` of the east flank (r032). The SRAM and each tile are
single nodes of the top's analysis, so the drop along an SRAM's own M4
stripes is not in these figures, and the SRAM's power is the counted 3 mW,
not a figure from its own view.

The drop maps of both levels follow, drawn by ``make drop-maps`` from the
voltage files of the sign-off runs of the release run r033, whose layouts
are those of r032. The tile's map is that of the west column's feed points.
Each bin of a map shows the
worst node in it, on a scale from no drop to the level's limit at peak, and
the circle marks the worst node. In the top's map each tile and each SRAM
is one node of the analysis and is drawn in that node's colour.

.. figure:: images/tile_drop.png
   :alt: Static drop of the tile on VDD and VSS at peak load

   Static drop of the tile of release 1.1 at peak load (r033)

.. figure:: images/mesh_drop.png
   :alt: Static drop of the top on VDD and VSS at peak load

   Static drop of the top of release 1.1 at peak load (r033)

11.2.6 Tracks at the link edges
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tile's M5 straps cross its north and south edges, where the 288 link
pins of each edge stand on M5. The M6 straps run parallel to those edges and
take no pin position on them. The figures of the six-row tile of release
1.0 are listed below (r025). They were not derived again for the tile of
release 1.1, whose core is 1.674 um wider and 1.350 um taller.

=======================================  =====  =====
item                                     M5     M6
=======================================  =====  =====
tracks over the core                     1,951  1,089
tracks that the straps take from wires   126    156
tracks that the straps take from pins    171    172
link pins on one north or south edge     288
=======================================  =====  =====

A pin keeps 0.072 um from a strap, so a strap pair takes 9 or 10 M5 pin
positions. In the tile of release 1.0 each element column spans 243 or 244
M5 tracks, of which 215 to 225 are free for its 36 link pins, and the pins
are spread over them at a 0.288 um pitch. Over that tile the M6 straps take
14.3% of the M6 tracks, which the link wires share with every other net. Global routing of the tile of release 1.1
used 37.9% of M5 and 45.9% of M6 (r032), against 37.3% and 46.2% in
release 1.0 (r026).

A lighter tile grid would not help the links. A 10.8 um M5 pitch would give
back about 63 M5 tracks across the tile, which the links do not need, and
the estimate of section 11.2.3 puts the tile at about 0.54% at peak with it,
over its 0.48% limit. The grid is therefore kept at 5.4 um on both
layers.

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
