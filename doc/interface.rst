.. ===========================================================================
.. interface.rst
.. Ports, protocols and registers of the decoder mesh
.. ===========================================================================

==========================
Decoder mesh interface
==========================

1 Top-level ports
=================

The ports of ``ufd_mesh`` are listed below. A budget is the external delay at
the port, min and max, counted from the mean clock arrival at the registers.
A percentage is of the period of the port's clock in the mode. The reset
column gives the value of an output while the synchronized reset of its
domain is asserted.

=========================  ===  =====  ============  ============  =====  ===========================================
port                       dir  width  clock         budget        reset  function
=========================  ===  =====  ============  ============  =====  ===========================================
``clk``                    in   1                                         core clock, 800 MHz, 100 MHz in shift
``rst_n``                  in   1      (async)       1.25 ns max          core reset, active low
``ring_clk``               in   1                                         ring clock, 100 MHz
``ring_rst_n``             in   1      (async)       1.25 ns max          ring reset, active low
``s_axis_syn_tdata``       in   64     ``clk``       0, 625 ps            syndrome beat
``s_axis_syn_tvalid``      in   1      ``clk``       0, 625 ps            beat valid
``s_axis_syn_tlast``       in   1      ``clk``       0, 625 ps            last beat of a round
``s_axis_syn_tuser``       in   1      ``clk``       0, 625 ps            first beat of a window
``s_axis_syn_tready``      out  1      ``clk``       0, 625 ps     0      beat accepted, from a flop
``m_axis_cor_tdata``       out  64     ``clk``       0, 450 ps     0      correction beat, from a flop
``m_axis_cor_tvalid``      out  1      ``clk``       0, 450 ps     0      beat valid, from a flop
``m_axis_cor_tlast``       out  1      ``clk``       0, 450 ps     0      last beat of a frame, from a flop
``m_axis_cor_tuser``       out  1      ``clk``       0, 450 ps     0      header beat, from a flop
``m_axis_cor_tready``      in   1      ``clk``       0, 450 ps            sink ready
``ring_in_data``           in   8      ``ring_clk``  0, 4.5 ns            ring byte from the previous node
``ring_in_valid``          in   1      ``ring_clk``  0, 4.5 ns            ring byte valid
``ring_out_data``          out  8      ``ring_clk``  0, 4.5 ns     0      ring byte to the next node, from a flop
``ring_out_valid``         out  1      ``ring_clk``  0, 4.5 ns     0      ring byte valid, from a flop
``scan_en``                in   1      ``clk``       0, 40%               scan shift enable, 1 in shift
``scan_mode``              in   1      ``clk``       0, 40%               test mode, 1 in shift (below)
``scan_in[15:0]``          in   16     ``clk``       0, 40%               core chains 0 to 15
``scan_in[16]``            in   1      ``ring_clk``  0, 40%               ring chain
``scan_out[15:0]``         out  16     ``clk``       0, 40%               core chain outputs
``scan_out[16]``           out  1      ``ring_clk``  0, 40%               ring chain output
=========================  ===  =====  ============  ============  =====  ===========================================

The two resets are asynchronous to both clocks. Each is bounded at 1.25 ns
from its port to its synchronizer and has no hold relation to either clock.
``scan_mode`` passes both resets around their synchronizers and holds the
requests of the configuration and status handshakes. In the RTL
``scan_in`` is unread and ``scan_out`` is tied to 0, at the top and in
every tile. The flow swaps the flops for scan flops and stitches the chains
(specification, section 9), so every netlist from placement on carries
them, and a scan output then shows the last stage of its chain, which has
no defined reset value. The flow adds no port: the top has 194 signal ports
and the tile 1,167.

Both streams follow AXI4-Stream: a beat transfers on a rising edge of ``clk``
at which ``tvalid`` and ``tready`` are both high. ``m_axis_cor_tvalid`` never
falls before its beat has transferred, except in a reset.

2 Syndrome stream
=================

The mesh takes a round as ``ROWS`` beats, in the format of the specification,
section 7.1. ``s_axis_syn_tready`` is low:

- while the core reset is asserted, in either of its two stages, and in the
  cycle after it is released;
- after a core reset, until the second configuration set since the reset has
  arrived from the ring domain, which takes at most 16 ring cycles once both
  resets have ended;
- while a complete round waits for the elements, which take a round only when
  their syndrome history is not full and no expansion is running.

The history fills after 24 rounds and empties at the expansion of that window,
which starts once the previous window's decode and drain are done. At the
nominal rate of one round every 800 cycles no round is held off.

3 Correction stream
===================

The mesh sends one frame a window, in the format of the specification,
section 7.2. The frame of window w is complete before the frame of window w+1
starts. The mesh holds one frame in an output buffer, so a stalled sink stops
the next drain, then the next decode, then the syndrome stream.

4 Configuration ring
====================

4.1 Packets
-----------

The ring carries 4-byte packets, one byte a ``ring_clk`` cycle with
``ring_in_valid`` high on all four. The bytes are listed below.

====  =============================================================
byte  content
====  =============================================================
0     ``{op[1:0], hop[5:0]}``
1     register address
2     data bits [7:0]
3     data bits [15:8]
====  =============================================================

The operations are 0 (write), 1 (read), 2 (response) and 3 (reserved). The
node passes every byte to ``ring_out`` one cycle later. A write or read whose
hop count is nonzero leaves with the hop count less one. A write or read whose
hop count is zero is for this node: a write takes effect when its byte 3
arrives, and both leave as a response (op 2, hop 0). A read's response
carries the register's value, both bytes taken in the cycle in which byte 2
arrives. A write's response carries the data as written,
because its bytes leave before the write takes effect, so a clamped or ignored
write shows only in a later read. Responses and reserved packets pass
unchanged. Packets may follow each other with no idle cycle, and every
fourth byte then starts a new packet. A packet whose ``ring_in_valid`` falls
before its byte 3 takes no effect, the bytes already passed stand as they
were sent, and the next valid byte starts a new packet.

The node's reset is synchronized to ``ring_clk`` by two flops, and
``ring_out_valid`` is low from the third rising edge of ``ring_clk`` after
``ring_rst_n`` falls. In reset the node drops every byte and holds
``ring_out_valid`` low, so packets for other nodes are lost as well. A packet
whose bytes still arrive when the reset ends is dropped up to the first cycle
with ``ring_in_valid`` low, together with any packet that follows it without
an idle cycle. Otherwise a packet whose byte 0 is sampled at the third rising
edge of ``ring_clk`` after ``ring_rst_n`` rises, or later, is taken.

4.2 Register map
----------------

The registers are 16 bits wide and listed below by field. Reads of unlisted
addresses return 0. Writes to unlisted addresses and to read-only fields
change nothing. Reserved bits read as 0.

=======  ===============  =======  ======  =======  =====================================================
address  name             bits     access  reset    content
=======  ===============  =======  ======  =======  =====================================================
0x00     ``ID``           [15:0]   RO      0x5546   identifies the decoder mesh
0x01     ``PARAMS``       [3:0]    RO      0x6      ``ROWS``
0x01     ``PARAMS``       [7:4]    RO      0        reserved
0x01     ``PARAMS``       [12:8]   RO      0x19     ``D_MAX``, 25
0x01     ``PARAMS``       [15:13]  RO      0        reserved
0x02     ``DISTANCE``     [4:0]    RW      0x19     code distance of the next windows, 25
0x02     ``DISTANCE``     [15:5]   RO      0        reserved
0x03     ``BUDGET``       [15:0]   RW      0x47E0   sweep budget of the next windows in cycles, 18,400
0x10     ``WINDOWS``      [15:0]   RO      0        frames started since the core reset, modulo 2^16
0x11     ``FLAGGED``      [15:0]   RO      0        flagged windows, saturating at 0xFFFF
0x12     ``FRAMING``      [15:0]   RO      0        syndrome beats with a framing error (specification,
                                                    section 7.1), saturating at 0xFFFF
0x13     ``LAST_SWEEPS``  [7:0]    RO      0        sweeps completed by the window of the last frame
                                                    started, saturating at 255
0x13     ``LAST_SWEEPS``  [15:8]   RO      0        reserved
=======  ===============  =======  ======  =======  =====================================================

A write to ``DISTANCE`` takes bits [4:0] of its data and ignores bits
[15:5]. A value in bits [4:0] that is even, below 3 or above ``D_MAX``
leaves the register unchanged, so a write of 24 or 27 changes nothing and a
write of 0x0039 sets 25. A write to ``BUDGET`` above 18,400 stores 18,400,
and every value from 0 to 18,400 is stored as written. Corrections are
committed only at the end of a sweep, so a budget that is used up before
the last step of the first sweep flags every window and sends frames
without corrections. A budget of 0 ends each decode before its first step,
with 0 sweeps.

The status registers (0x10 to 0x13) are counted in the core and cleared by
the core reset. The core copies all four to the ring domain together by the
status handshake, which repeats about every eight ring cycles at the nominal
clocks, so a read returns a count at most 12 ring cycles old.
The four copies always belong to one moment in the core, but two registers
read in two packets can come from different copies. A ring reset clears the
copies until the next handshake. ``WINDOWS``, ``FLAGGED`` and
``LAST_SWEEPS`` change when a window's drain starts, before its frame is
sent.

4.3 Requests that meet
----------------------

The ring and the core share the configuration and the status registers. The
distance and the budget cross to the core together, as one configuration
set, by a handshake that repeats about every eight ring cycles, and the core
takes a snapshot of the set it holds when the first round of a window is
delivered to the tiles. The outcome where requests meet on one register or
one window is listed below.

===========================================  ================================================================
requests                                     outcome
===========================================  ================================================================
two writes to one register                   the later write's value stands, since writes take effect in
                                             packet order
a read after a write to one register         the read returns the written value, or its clamped value for
                                             ``BUDGET``, or the old value if the write was ignored, while
                                             the write's own response carries its data as sent
a write to ``DISTANCE`` or ``BUDGET`` while  the window keeps the values of its snapshot, and the write
a window is collected or decoded             applies from the first window whose first round is delivered
                                             after the write reached the core
a write that reaches the core in the cycle   the order is free: that window decodes with either the old or
of a window's first round                    the new value, for its whole decode
writes to ``DISTANCE`` and ``BUDGET`` in     the two values reach the core in two sets, so a window whose
two packets                                  first round is delivered between them takes the new value of
                                             the first write and the old value of the second
a read of a status register while the core   the order is free: the read returns the count before or after
counts                                       the event, a count at most 12 ring cycles old
a read of a status register across a core    the read returns the count from before the reset until the first
reset                                        status set after the reset ends, and the counts restarted from 0
                                             from then on
a ring reset during a window                 the window decodes with its snapshot. The reset values reach the
                                             core with the first configuration set after the ring reset and
                                             apply from the first window whose first round is delivered
                                             after that, and a window that starts earlier keeps the old ones
a core reset after a write                   the core waits for the second configuration set after its
                                             reset, which holds every write made before the reset ended
===========================================  ================================================================

5 Tile ports
============

The ports of ``ufd_tile`` are listed below, with their widths at ROWS = 6.
Every port is timed on ``clk``. The reset column gives the value of an
output while ``rst_n`` is low, and a dash marks an output that no reset
sets. Every output is driven from a flop, except the link words and the
scan outputs. A link word leaves the record registers through one
multiplexer, and its two ``sub`` bits, of W (bit 14) and of O (bit 6), each
through an XOR of four of them. A scan
output leaves the negative-level lockup latch that ends its chain, so it
changes while ``clk`` is low.

========================  ===  ===========  =====  ======================================================
port                      dir  width        reset  function
========================  ===  ===========  =====  ======================================================
``clk``                   in   1                   core clock
``rst_n``                 in   1                   core reset, active low, synchronous, from a flop of the top
``scan_en``               in   1                   scan shift enable, test enable of every clock gate
``scan_in``               in   16                  scan chain inputs, unread in the RTL
``scan_out``              out  16           \-     scan chain outputs, tied to 0 in the RTL
``tile_col``              in   1                   0 west, 1 east (placed mirrored)
``tile_row``              in   2                   tile row, 0 holds mesh rows 0 to ``ROWS-1``
``cfg_distance``          in   5                   distance of the window being decoded
``cmd_op``                in   4                   command (section 5.1)
``cmd_layer``             in   5                   layer of ``EXPAND``, ``LOAD`` and ``MOVE``
``syn_valid``             in   1                   one round for the tile
``syn_bits``              in   48                  bit ``8*lr+k``: local row lr, local column k
``cor_valid``             out  1            0      a drained element row
``cor_data``              out  24           0      [7:0] S, [15:8] D, [23:16] B of local columns 0 to 7,
                                                   0 from the second cycle of reset
``sts_change``            out  1            0      OR of the element change flags
``north_out``             out  144          \-     link words of local row 0, word k from column k
``north_in``              in   144                 link words of the row above
``south_out``             out  144          \-     link words of local row ``ROWS-1``
``south_in``              in   144                 link words of the row below
``inner_out``             out  108          \-     link words of local column 7, word lr from row lr
``inner_in``              in   108                 link words of the other column's inner column
``corner_north_in``       in   18                  inner word of the diagonal tile's last row, above
``corner_south_in``       in   18                  inner word of the diagonal tile's first row, below
``mem_addr_even``         out  8            0      even-layer SRAM address
``mem_addr_odd``          out  8            0      odd-layer SRAM address
``mem_ce_even``           out  1            0      even-layer SRAM enable
``mem_ce_odd``            out  1            0      odd-layer SRAM enable
``mem_we_even``           out  1            0      even-layer SRAM write enable
``mem_we_odd``            out  1            0      odd-layer SRAM write enable
``mem_wdata``             out  64           \-     write data, both SRAMs
``mem_rdata_even``        in   64                  even-layer SRAM read data
``mem_rdata_odd``         in   64                  odd-layer SRAM read data
========================  ===  ===========  =====  ======================================================

The link words carry the records of the held layers, which the three
``LOAD`` commands of a decode set before any command reads a link, and no
SRAM is enabled while ``rst_n`` is low, so nothing reads the outputs without
a reset value before they are set. The
scan ports stand in the RTL so that the tile keeps one port list through the
flow. The flow swaps every flop for a scan flop after the floorplan and
stitches 16 chains after global placement, each ending on its lockup latch
(specification, section 9).

The widths of ``syn_bits`` (``8*ROWS``), ``inner_out`` and ``inner_in``
(``ROWS*18`` each) follow ``ROWS``, and the link words are ``8*18`` wide on
the north and south edges. The 1,167 signal pins of the six-row tile stand on
its edges as listed below (r025).

=======================================================  =====  ======
pins                                                     edge   count
=======================================================  =====  ======
``north_out``, ``north_in``                              north  288
``south_out``, ``south_in``                              south  288
``inner_out``, ``inner_in``, corner inputs, ``clk``      inner  253
SRAM port                                                outer  212
commands, syndromes, corrections, status, distance       outer  89
``tile_col``, ``tile_row``                               outer  3
``scan_en``, ``scan_in``, ``scan_out``, ``rst_n``        outer  34
total                                                           1,167
=======================================================  =====  ======

The tile is timed against the port budgets below, in ps from the mean clock
arrival at the tile's registers, at every corner and in both modes. An input
budget is the earliest and latest time at which the pin may change. An
output budget is the external delay: the tile holds a min of -X unchanged
until X ps plus the 10 ps of hold uncertainty after the mean arrival, and
delivers its data a max of Y ps before the next edge. The derivation of
each figure stands beside it in the tile's constraints and its sign-off
configuration.

=====================================================  ===========  ==========  ==========
ports                                                  direction    min         max
=====================================================  ===========  ==========  ==========
``north_in``, ``south_in``, ``inner_in``, corners      input        10          250
``north_out``, ``south_out``, ``inner_out``            output       -5          1,000
``rst_n``, ``cfg_distance``, ``cmd_*``, ``syn_*``      input        20          500
``tile_col``, ``tile_row``                             input        0           50
``cor_valid``, ``cor_data``, ``sts_change``            output       0           750
``mem_rdata_even``, ``mem_rdata_odd``                  input        90          500
SRAM requests, ``mem_addr_*`` to ``mem_wdata``         output       -22         750
``scan_in``                                            input        40%         40%
``scan_en``                                            input        0           40%
``scan_out``                                           output       -40%        40%
=====================================================  ===========  ==========  ==========

Percentages are of the clock period of the mode. The SRAM's read data and
request figures rest on its typical view, so they are estimates.

5.1 Tile commands
-----------------

A command on ``cmd_op`` in cycle n is taken by the tile's input register and
executed by the elements in cycle n+1. Its change flag is on ``sts_change`` in
cycle n+3. A command that lasts several cycles must be followed by ``NOP``
for the rest of its length, except that ``LOAD`` and ``MOVE`` may be followed
by ``GROW``, ``ROOT``, ``PARITY`` and ``SAMPLE``, which leave P alone. The commands are listed below with their lengths
at ROWS = 6, which are ``EXPAND_CYCLES``, ``MOVE_CYCLES`` and
``DRAIN_CYCLES`` of the specification, section 1.3.

====  ==========  =================  =========================================================
code  name        length             action
====  ==========  =================  =========================================================
0     ``NOP``     1                  none
1     ``CLEAR``   1                  clears the tentative and committed corrections
2     ``EXPAND``  20                 writes layer ``cmd_layer``'s initial records (spec 5.1)
3     ``LOAD``    21                 rotates, then reads layer ``cmd_layer`` into P
4     ``MOVE``    21                 rotates, then stores P and reads layer ``cmd_layer`` into P
5     ``SWAP``    1                  swaps W and O
6     ``GROW``    1                  spec 5.2
7     ``ROOT``    1                  spec 5.3
8     ``PARITY``  1                  spec 5.4
9     ``SAMPLE``  1                  spec 5.5
10    ``COMMIT``  1                  spec 5.5
11    ``DRAIN``   8                  sends the committed S, D and B rows on ``cor_data``, local
                                     row 0 first, in cycles n+2 to n+1+``ROWS``; copies C to carry
12    ``ROTATE``  1                  W takes P, O takes W and P takes O (spec 5.1)
====  ==========  =================  =========================================================

Layer t lies in the SRAM of its parity at word ``(t div 2)*3*ROWS + 3*lr + w``
for local row lr, where word w holds bits [64w+63:64w] of the row's 192 bits
and local column k holds bits [24k+23:24k]. A layer takes 18 words, so the 12
layers of an SRAM use words 0 to 215 of its 256, and no access reaches words
216 to 255.

A round on ``syn_valid`` is shifted into every element's history at the next
edge. The top delivers no round while an ``EXPAND`` runs.

5.2 Tile placement and links
----------------------------

Tile (row tr, column tc) holds mesh rows ``ROWS*tr`` to ``ROWS*tr+ROWS-1``. In
the west tile (tc = 0) local column k is mesh column k. The east tile is placed
mirrored, so its local column k is mesh column 15-k, and its diagonal side is
the opposite of the mesh's. The top connects the links as below, and ties the
inputs at the edges of the mesh to 0.

==================================  ==============================================
input of tile (tr, tc)              driven by
==================================  ==============================================
``north_in``                        ``south_out`` of tile (tr-1, tc)
``south_in``                        ``north_out`` of tile (tr+1, tc)
``inner_in``                        ``inner_out`` of tile (tr, 1-tc)
``corner_north_in``                 word ``ROWS-1`` of ``inner_out`` of tile (tr-1, 1-tc)
``corner_south_in``                 word 0 of ``inner_out`` of tile (tr+1, 1-tc)
==================================  ==============================================
