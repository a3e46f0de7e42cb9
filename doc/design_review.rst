.. ===========================================================================
.. design_review.rst
.. Faults found in the plan and their covers
.. ===========================================================================

=============
Design review
=============

1 Scope
=======

The plan of the mesh was reviewed twice before design work, against the
requirements alone, by working concrete cases through it. Every fault that a
review could show with a failing case is listed below with its severity, the
fix in the specification, and the test or run that covers it. Every bench
run named in the tables passed in runs r008, r013, r014 and, at six rows,
r022 and r025, and the layout covers are from the runs named in the table
(runs/README.rst).

2 First review
==============

The first review found sixteen faults. They are listed in the table below.

===  ======================================================  ========  ======================================================  ==========================================
no.  failing case                                            severity  fix                                                     cover
===  ======================================================  ========  ======================================================  ==========================================
1    North-south-east-west links miss the diagonal qubits;   high      Straight and diagonal neighbors with a diagonal         bench run ``single``: straight, diagonal
     one error between (0,0) and (1,1) is miscorrected                 side per row, boundary rows, corner inputs, side        and boundary errors in every tile position
                                                                       set by the mirror and row straps
2    Boundary qubits have no frame bit, so a lone boundary   high      Rows 0 and d-2 own one boundary edge each, carried      bench run ``single``, boundary cases
     error is never corrected                                          in an extra frame beat
3    Upward-only sweeps cannot carry a root downward;        high      Sweeps alternate direction and repeat until a whole     bench run ``measure``
     errors at one site in rounds 5 and 6 give a false                 sweep changes nothing
     lateral correction
4    Four fixed sweeps leave a weight-5 boundary chain odd   high      Sweeps repeat within a cycle budget, and a window       bench runs ``chain`` and ``budget``
     with no flag                                                      that ends unconverged is flagged and counted
5    Disjoint windows lose the time edges at their joins     high      Open top, closed bottom, a carry flips the next         bench run ``carry``
                                                                       window's layer-0 defect
6    One-domain reset or a mid-window write splits the       high      Snapshot per window, the ring sends its whole set       bench runs ``core_reset``, ``ring_reset``,
     configuration between the domains                                 again and again                                         ``ring``
7    Gated flops never see the synchronous reset             medium    Every clock gate is held open in reset                  four-state simulation after each reset
                                                                                                                               (r013, r015): no flop with a reset unknown
8    A beat completes on the edge that starts a reset        medium    Stream outputs are flops that reset first (see 3.6)     bench run ``core_reset``
9    Step caps too small for d = 29                          medium    Caps derived from the active patch, window bounded      bench run ``chain``, corner-to-corner
                                                                       by the budget                                           cluster at d = 25
10   Expansion costed with a second write bus                low       1 + 24 x 20 cycles over the one bus, counted in the     ``FIGURE latency_cycles`` of ``workload``
                                                                       latency table
11   A fast source or a stalled sink overwrites the history  low       Rounds are held off while the history is full           bench run ``backpressure``
12   An equal IR split leaves the top short                  high      2.4% to the top and 0.6% to the tile                    IR check at both levels (r027): tile
                                                                                                                               0.233%, top 0.925%; combined drop script
                                                                                                                               (r027): 1.038% VDD, 1.359% VSS at 1.25 x
                                                                                                                               peak, the top read at a node and a band
                                                                                                                               around each tile
13   IR judged over an average that includes quiet phases    high      Power window set to the decode of a window in which     power and IR checks over the workload
                                                                       every active vertex grows                               markers power_start_ns and power_end_ns
                                                                                                                               (r025): 582 to 7,724 ns, tile 2.11 mW,
                                                                                                                               top 66.8 mW
14   The SRAM flank is taller than the tile column           medium    Core height set by the flank                            top floorplan and its check script
                                                                                                                               (r024, r025): core 241.97 x 336.69 um,
                                                                                                                               52.0% flat at six rows
15   The clock insertion budget has no margin                medium    A budget in derated terms with 34 ps of margin          flat insertion script (r025): 447.4 ps
16   A tournament compare of six roots is too deep           medium    Pair compares, then a one-hot select of the winners     routed tile at SS, sign-off (r025): setup
                                                                                                                               +27.6 ps; root hop flat +125.1 ps (r025)
===  ======================================================  ========  ======================================================  ==========================================

3 Second review
===============

A second review of the plan found six more faults. Each is fixed in the
specification and listed below.

===  =======================================================  ========  ====================================================  ==========================================
no.  failing case                                             severity  fix                                                   cover
===  =======================================================  ========  ====================================================  ==========================================
3.1  Growing one layer until quiet lets a lone defect reach   high      One ``GROW`` a layer in every sweep, with broadcast   bench run ``measure``, measurement error at
     the north boundary before its partner one layer up is              and parity to quiet after it                          row 11 with two data errors near the south
     loaded, so a weight-2 error is corrected over 23 qubits                                                                  boundary
3.2  One stored parity bit double-counts a child that is      high      Separate bits for parity from above, from below and   bench run ``measure``, four defects R, v
     seen from both held pairs                                          from in-layer children                                and v's site above and below
3.3  The record has no room for boundary growth or a root     high      A two-bit growth count a vertex in place of edge      bench runs ``single`` and ``chain``
     for the boundary                                                   states, and identifier 0 reserved for the boundary
3.4  Identical link words cannot tell a neighbor that it is   high      Outside ``ROOT`` rounds the link word carries the     bench run ``single``, diagonal cases
     the sender's parent                                                parent code on the root wires
3.5  The budget leaves no time to peel                        high      Peeling is fused into every step and committed at     bench run ``budget``, ``FIGURE
                                                                        the end of each sweep, so no extra pass is needed     latency_cycles`` of ``workload``
3.6  An asynchronous reset changes the stream handshakes      medium    Assertion is synchronized, the output flops reset     bench run core_reset; port budgets in the
     without a clock edge, inside a neighbor's setup window             first and the core one cycle later                    sign-off timing of both levels (r014)
===  =======================================================  ========  ====================================================  ==========================================

4 Review of later changes
=========================

Two changes after the plan touch the architecture: the syndrome ingress
registers each accepted beat before its round slice (r024), and the SRAMs
are clocked ahead of the tiles' registers (r023). They were reviewed in the
same way, against the requirements and the changed specification and
interface only. The review showed no fault in the ingress change after
working reads before writes, back-to-back rounds, gaps in ``tvalid``, a
core reset in mid-round and the first cycle after it. It found the faults
below in the SRAM clock.

===  =======================================================  ========  ====================================================  ==========================================
no.  failing case                                             severity  fix                                                   cover
===  =======================================================  ========  ====================================================  ==========================================
4.1  The lead is largest at SS while the SRAM's read time is  high      The lead window is bounded by the read data's hold:   flat hold at SS into the tiles and the
     the same at every corner; at the window's top of 150 ps            the estimate stays under 64 ps, the routed lead       top's sign-off hold (r025)
     on the estimate the earliest read data reaches a tile              under 96 ps, and the specification derives the hold
     46 ps after the mean arrival, under its 90 ps budget               at SS
4.2  At FF the lead is 14 to 28 ps, so a request at the       high      The top's hold repair buffers the remainder in the    top's sign-off hold at FF and flat hold at
     tile's -22 ps min budget reaches the SRAM up to 20 ps              flank gaps; the specification states the split        FF across every tile's edge (r025)
     before its 60 ps of hold and uncertainty end
4.3  The tile's port budgets stand only in its constraints    low       Interface section 5 lists every budget                document
     and sign-off configuration
===  =======================================================  ========  ====================================================  ==========================================

