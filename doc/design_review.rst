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
requirements alone, by working concrete cases through it. Two later changes
of the architecture and the element rule of release 1.1 were reviewed in the
same way (sections 4 and 5), and so was the clock plan of release 1.2
(section 6). Every fault that a review could show with a
failing case is listed below with its severity, the fix in the
specification, and the test or run that covers it. Every bench run named in
sections 2 to 4 passed in runs r008, r013, r014 and, at six rows, r022 and
r025, and the layout covers are from the runs named in the table
(runs/README.rst). The bench cases named in section 5 were added for
release 1.1 and are not part of those runs. The growth rounds that followed
release 1.3 were reviewed in the same way (section 9), and the faults of
that review are fixed by the change reviewed in section 10.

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
3.1  Growing one layer until quiet lets a lone defect reach   high      One ``GROW`` a layer in the first sweeps and at most  bench run ``measure``, measurement error at
     the north boundary before its partner one layer up is              four in later ones, each with broadcast and parity    row 11 with two data errors near the south
     loaded, so a weight-2 error is corrected over 23 qubits            to quiet after it (section 9)                         boundary
3.2  One stored parity bit double-counts a child that is      high      Separate bits for parity from above, from below and   bench run ``measure``, four defects R, v
     seen from both held pairs                                          from in-layer children                                and v's site above and below
3.3  The record has no room for boundary growth or a root     high      A two-bit growth count a vertex in place of edge      bench runs ``single`` and ``chain``
     for the boundary                                                   states, and identifier 0 reserved for the boundary
3.4  Identical link words cannot tell a neighbor that it is   high      Outside ``ROOT`` rounds the link word carries the     bench run ``single``, diagonal cases
     the sender's parent                                                parent code on the root wires, and from release 1.1
                                                                        also the parent code, ``sub`` and ``odd`` of O
                                                                        (specification, section 3.3)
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

5 Review of the element rule of release 1.1
===========================================

The element rule of release 1.1 (specification, section 5.7) was reviewed on
the changed specification before the RTL was changed, against the
requirements alone, with the defect lists of the two windows traced in r021
as its only other input.
The review worked the cases that the change must hold through simulators
written from the specification's text alone: the two traced windows, growth
across a tile channel, merges at layers 0 and 23, the carry into the next
window, a core reset in mid-decode, the one-cycle root hop across a channel
at SS, and quiet detection. It found the four faults below.

===  =======================================================  ========  ====================================================  ==========================================
no.  failing case                                             severity  fix                                                   cover
===  =======================================================  ========  ====================================================  ==========================================
5.1  A core reset in sweep 2 of traced window 0 of r021,      high      The RTL already clears these bits. The specification  bench run ``core_reset``: an all-zero
     then a window with no defects. By the text the reset               now defines ``CLEAR`` (tentative and committed bits   window after the window cut by the reset.
     kept 40 S, 26 D, 4 B and 8 C tentative bits, which that            to 0), ``LOAD`` (reads a layer into O and swaps,      Bench run ``budget``: an all-zero window
     window's one sweep commits, so its frame carries 70                writes nothing back), ``MOVE`` and ``SWAP``, and      after a flagged window
     corrections and 8 false carry defects enter the window             lists what a core reset clears and what the next
     after it. A sweep abandoned at the budget leaves the               decode sets before reading it (specification,
     same bits. The specification defined no ``CLEAR``,                 sections 5.1, 5.5 and 8.2)
     ``LOAD`` or ``SWAP``, and its list of what a core reset
     clears left out the corrections
5.2  ``GROW`` reads odd bits that ``PARITY`` has not yet      medium    The parity burst. Every step issues ``QUIET_LAG``     model study r030, rule 1.1 against release
     brought up to date, because ``odd`` is left unchanged              ``PARITY`` rounds after the transfer and before       1.0 on 1,000 windows a rate: flagged
     where the parent is not held and ``GROW`` comes first              ``GROW``, so ``GROW`` reads ``odd`` bits brought up   windows, 0 against 4, 16, 44 and 109 at
     in a step. Defects at layers 5 and 7 of site (10, 5)               to date from the layer just left (specification,      0.1% to 1% and 37 against 90 at 2%, and
     form an even cluster by the end of sweep 2, yet 39                 sections 5.7 and 6.1)                                 failed streams of 100, 0 against 48 at 1%
     needless growth increments follow in sweeps 3 to 5, and                                                                  and 62 against 74 at 2%. Bench run
     the window takes 6 sweeps instead of 3. Windows at 1%                                                                    ``random,traced``: the two windows traced
     and 2% are still flagged                                                                                                 in r021
5.3  A ring budget below one sweep, such as 1,000 cycles at   medium    ``CLEAR`` as in row 5.1, so such a window drains an   bench run ``budget``: a window with a
     d = 25, abandons sweep 1 without ``COMMIT``. By the                all-zero frame, is flagged and leaves the carry at    budget of 1,000 cycles after a window with
     text ``DRAIN`` then sends the previous window's                    0, as the specification now states in section 6.2.    corrections
     committed corrections and copies its C bits into the               The ring clamps the budget only above 18,400 and
     carry again                                                        stores any lower value as written, down to 0
5.4  The specification, section 6.3, said that the last       low       The sentence now says at least 1 cycle. The bound is  none, a text fix
     budget check that passes leaves at least 2 cycles. A               unchanged
     check passes while the count is below the budget, so it
     leaves at least 1, which is what the 18,399 cycles of
     the latency table assume
===  =======================================================  ========  ====================================================  ==========================================

The cases below were worked without a fault.

- Traced windows 58 and 0 of r021 converge in 4 sweeps (4,938 and 5,181
  cycles) with every defect paired, where release 1.0's rule flags window 58.
- Growth across a tile channel: all 18 bits of a link word, O's fields
  included, cross every edge and corner, and parent codes keep their meaning
  in the mirrored tile.
- Merges at layers 0 and 23: 3,168 decodes of two defects 1 to 3 columns
  apart in one row converge in 3 to 8 sweeps with valid pairings.
- Carry into the next window: a top-edge correction cancels a repeated
  layer-0 defect or pairs with a later defect over the closed bottom.
- Windows chained with their carry, at 0.1% to 2% at d = 25 and at 1% to 5%
  at d = 3 to 9: no converged window is miscorrected.
- Root hop across a channel at SS: the root still leaves through one
  multiplexer, and the added select load and the XOR before O's ``sub`` are
  left to flat timing.
- Quiet detection: the change flag covers the writes of ``PARITY`` to O, and
  no cap was reached in any decode from 0.1% to 10%.
- Sweep end and latency: the last ``PARITY`` flag returns before the next
  sweep, and the sums of section 6.3 (198 and 19,194 cycles) hold. These
  sums were worked before the parity burst was added; with it they are 203
  and 19,199 cycles (section 6.3).
- Root order: all ones never wins a compare, and no parent cycle formed in
  any decode.

6 Review of the clock plan of release 1.2
==========================================

The top's clock plan of release 1.2 (specification, section 11.1) was
reviewed on the changed specification, against the requirements, the
integration notes and the tile's constraints, with the tree stage's
estimate of the first design (r034) as its concrete case. The reviewer
timed that tree stage's database and the tile's routed netlist at SS and FF
on its own. The faults below were found, and each fix is in the plan as it
now stands.

====  =======================================================  ========  ====================================================  ==========================================
no.   failing case                                             severity  fix                                                   cover
====  =======================================================  ========  ====================================================  ==========================================
6.1   The strip's part after the spine goes from 386 ps at     high      The strip's branch leaves the trunk at a strip tap    ``make clock-insertion`` at SS and FF:
      SS to 208 ps at FF (0.54), the tiles' from 373 to                  beside the southern row's tap, so the strip shares    balance, lead and lag (r034 to r036)
      231 ps (0.62), mostly through a delay line of weak                 the trunk as far as the taps and needs little
      cells; balanced at SS, the ingress halves lead the                 delay; the flat check judges lead and lag at FF
      tiles by up to 38 ps at FF, over the 32 ps that the
      tile's input budgets assume
6.2   The SRAM pairs of row 3 lead their tiles by 8 and 11 ps  medium    None in the tree: the lead at FF is judged flat on    ``make clock-insertion`` at FF, SRAM
      at FF on the estimate, under the 13 ps that the                    extracted wires, where it was 20.6 ps or more in      lead at least 13 ps; flat hold at FF on
      tile's output budget assumes, because their wire-heavy             every design; the flat check fails under 13 ps        the SRAM request pins
      branch scales less than the tiles' tree
6.3   One gates cell drives a side's ingress and packer gates  medium    A gates cell for each unit on each side, and each     tree stage report, branch by branch
      together, so the ingress halves stay 17 ps before the              gate's leaf sized for the target
      packer halves and no delay line can part them
6.4   The tree stage's report was taken before repair and      medium    The report is written from the stage's final          tree stage report
      legalization moved the cells, 3 to 12 ps early against             database, with the means at FF
      the database
6.5   The target is the tile's latest register without         low       The target is the view's figure less 7.3 ps, the      ``make clock-insertion``: balance
      derate, not the tiles' mean; a top register becomes the            flat difference (r034); the specification gives
      latest sink at about 14 ps after the mean, not 30                  the 13 ps
6.6   The read-data hold bound of 96 ps counts the SRAM's      low       The flat check keeps the late-against-late bound,     flat hold at SS into the tiles on
      clock late; with its early derate a routed lead of                 and flat timing judges the read data's hold itself    ``mem_rdata_*``
      90 ps brings the read data 81 ps after the tiles'                  at SS with the derates
      mean, inside the tile's 90 ps budget
====  =======================================================  ========  ====================================================  ==========================================

The cases below were worked without a fault: the eight tile clock pins
within 0.7 ps at both corners, the insertion and the skew over both levels
within their aims, scan shift through the same tree with every gate open
and a lockup latch at each change of level, the split of the gates by
side, and the gates placed among their registers.

7 Review of the takers' branches
================================

The seventh tree design (r040) gave the top's registers that take tile
outputs a branch of their own on each side. It was reviewed on its routed
layout, against the requirements, the changed specification and the
integration notes, from the flat clock arrivals and flat timing of r040,
the top's sign-off timing run and the tree stage's log, with timing
sessions of the reviewer's own on the sign-off netlist and parasitics. The
faults below were found. The eighth design (r041) carries the fixes of
7.1 to 7.3 and 7.5, and release 1.3 fixes 7.4 (r045).

====  =======================================================  ========  ====================================================  ==========================================
no.   failing case                                             severity  fix                                                   cover
====  =======================================================  ========  ====================================================  ==========================================
7.1   The takers' branches barely move the takers at FF:       high      The strip tap hangs on the spine's last net, so the   ``make clock-insertion`` at FF, lag of
      their mean went from 272.2 to 271.6 ps and the latest              strip's branches start one level earlier and their    the takers (r041: 8.6 ps early, against
      from 274.8 to 277.8 ps, and the lag passed (8.5 ps)                delay lines, which scale with the corner like the     10 ps late at most)
      only because the tiles came 7.0 ps later on a                      tiles' cells, replace wire of the strip tap's net
      different routing of the trunk; the strip tap's net
      takes 56.9 ps at SS and 55.2 ps at FF to the takers'
      cells, at about 200 ps of slew
7.2   Neighbouring tiles differ by 5.18 ps at FF               medium    The strip tap leaves the H's centre net, which then   ``make clock-insertion`` at FF: largest
      (``u_tile_r1_c1`` to ``u_tile_r2_c0``), over the 5 ps              carries the two half nodes alone; the flat clock      difference of neighbouring tiles with its
      that the integration notes assume, and no check                    check gains the figure with its 5 ps limit            5 ps limit (r041: 1.7 ps)
      measures it; the strip tap on the centre net's
      southern leg puts the southern rows 5 ps late
7.3   The gates and their leaves are sized against the         low       Each gate and its leaves are sized against the aim    tree stage report, branch by branch;
      target, not their gates cell's aim, so every gated                 of its gates cell                                     flat hold at FF into the gated halves
      group captures 1.8 to 6.7 ps after its ungated source
      at SS, against the 5 ps lead that section 11.1.4 states
7.4   The chains' top segments cross branches 258 times,       low       The segments are drawn from one order of all their    ``make hold-classes`` on the routed top
      where 112 would do, and 531 of the 875 hold buffers                flops by branch and leaf, latest first (release       (r045: 7 crossings, 29 hold buffers on
      sit on scan inputs                                                 1.3, section 8)                                       scan inputs)
7.5   The integration notes and the pending list still give    low       Restated from the release run                         documents at the release run
      release 1.1's and r039's clock figures
====  =======================================================  ========  ====================================================  ==========================================

The cases below were worked without a fault: hold and setup from the
takers to the packer's gated halves and its other registers (hold at FF
24.1 ps or more), the packer's gate enables, setup from the tiles into the
takers at SS (111.2 ps with the tile's view, 114.0 ps flat), the drivers'
lead and the SRAM lead at both corners, the query that finds the takers
(the same 201 registers as the flat check, none of them gated), scan
shift with every chain-end flop off the takers' branches, and the
insertion and balance at SS.

8 Review of hold repair and the top's scan order
================================================

Release 1.3 orders the top's chain segments by clock branch and stops the
hold repair from padding ends that meet its margin. The plan for both was
reviewed against the requirements and the specification's sections on
clocks, test and the clock tree, while the tile's first trials of the
repair ran and before the layouts of r045. The reviewer
stitched the planned orders into the routed top of release 1.2 and timed
them at FF on sign-off's parasitics, removed the hold buffers to see what
the repair would start from, and compared the flow's extraction with
sign-off's end by end. The faults below were found, each with its fix.

====  =======================================================  ========  ====================================================  ==========================================
no.   failing case                                             severity  fix                                                   cover
====  =======================================================  ========  ====================================================  ==========================================
8.1   Latest first by the branches' mean arrival at SS does    high      The segments are drawn from one order of all their    ``make hold-classes`` on the routed top
      not put the crossings on the safe side for hold. Two               flops, so a segment holds a few whole leaves and      (r045: 7 crossings and 65 leaf links,
      branches share no clock below the strip tap, so the                crosses few branches and leaves. The order and its    29 hold buffers on the top's scan inputs,
      derates cost about 15 ps at FF, more than the branches             check claim the estimate alone, and the repair        against 200)
                                                                         buffers the links that miss the margin
      differ by, and the branch order changes between the
      estimate, SS and FF. Stitched into release 1.2's top,
      42 of the 110 crossings fail hold at FF unbuffered
      (``u_packer.g_group[0].g_side[1].d_half_q[12]`` to
      ``u_packer.data_q[124]/SI``, -11.5 ps)
8.2   The lockup latch keeps the leaf of the segment's old     medium    The latch moves beside the segment's new last flop    ``make hold-classes`` (r045: no hold
      last flop, on the latest branch, while the new last                and onto its leaf                                     buffer on a latch input); top sign-off
      flop comes from the earliest. All 16 latch links fall                                                                    hold in both modes
      under the margin at FF, and ``d_half_q[14]`` to
      ``scan_lockup_12/D`` reads -13.0 ps
8.3   Without padding the top's 5 ps ECO margin does not       high      The route, ECO, final and view stages read the        top sign-off hold at FF (r045)
      cover sign-off on input ports. The ECO read the                    constraints once the parasitics are in place, and
      constraints before extraction, so its reference                    the ECO keeps 7 ps of hold, over the 6.1 ps that
      register sat 4.6 ps off sign-off's, and it read                    remain between the two extractions
      input-port hold up to 11.3 ps better than sign-off.
      A model of the repair predicts six failing ends at
      FF, the worst ``scan_in[9]`` to ``half_q[12]`` at
      -1.7 ps
8.4   The order check would run nowhere that builds the        medium    The check runs after the top's tree stage in the      the tree stage's check report, and the
      top. CI stops before the top's tree, and                           flow, which fails the stage on a bad order, and CI    refused case in CI; ``make hold-classes``
      ``make hold-classes``, which measures the targets, is              runs it on a committed bad case. The targets are      in the release clone (r046)
      run by neither ``make signoff`` nor CI                             counted in the release clone
8.5   The option that stops the padding is the router's own,   low       A procedure of the hooks returns it, in a commit of   no router option under the flow's scripts
      and the plan put it into six layout scripts                        its own
====  =======================================================  ========  ====================================================  ==========================================

The review also corrected two figures of the plan. The top of release 1.2
crosses between branches 266 times, and one segment touches six branches,
so 110 crossings would do there. It found that flat timing reads hold
inside a tile within 0.05 ps of the tile alone, so the tile's ECO margin
of 6 ps covers only the gap between the flow's extraction and sign-off's,
at most 3.5 ps. The cases below were worked without a fault: the head of
each segment and the tail flop before ``scan_out``, shift against
functional hold (the SI checks are the same in both modes), moving the
ordering after the balance in the tree stage, the tile's port budgets,
the top's output ports, the SRAM request pins and the TT corner.

9 Review of the growth rounds
=============================

The growth rounds changed the window schedule so that every straight chain
of up to (d-1)/2 data errors from a lateral boundary was corrected within
the budget. The change was reviewed against the requirements and the
specification while it was built, first with four growth rounds from the
first sweep and then with the five single sweeps ahead of them, by working
cases through the reference model. The faults below stood against that
schedule, which the change reviewed in section 10 replaces, and the fix
column gives what now covers each.

====  =======================================================  ========  ====================================================  ==============================================
no.   failing case                                             severity  fix                                                   cover
====  =======================================================  ========  ====================================================  ==============================================
9.1   An interior chain of 12 data errors in round 0 on        high      One growth round in every step, in sweeps short       ``test_review_misses_are_corrected``; bench
      qubits (10, 5) to (10, 16), at d = 25, converges in 10             enough for 26 of them to fit the budget: a third      run ``chain,chains,low_weight``
      sweeps with its events paired to opposite boundaries, a            record per element overlaps each layer's transfer
      logical error without a flag. Layer 2 is visited before            with the step's rounds (section 10). The case
      layer 0 in a downward sweep, and two edges a visit                 converges in 16 sweeps and 8,028 cycles, corrected
      carry its cluster to the south boundary first. One                 in its window
      growth round a step flags it
9.2   Eight data errors in round 20 on qubits (10, 5) to (10,  high      The same schedule, and a cluster that reaches the     ``test_review_misses_are_corrected``; bench
      12) and a measurement error at site (12, 5) in round 20            top edge or the lateral boundary in the window's      run ``chain,chains,low_weight``
      end in a logical error without a flag. The window                  upper 12 layers is deferred to the next window whole
      commits the north event's path and carries the other               (specification, section 5.6). The case is corrected
      through the top, where the next window pairs it with               without a flag
      the south boundary. One growth round a step corrects
      this case, but the same cause reaches weight 10 under
      it
9.3   A data error in round 5 on qubit (10, 13) and            medium    The same schedule, in which growth in time keeps the  ``test_review_misses_are_corrected``; bench
      measurement errors at site (13, 5) in rounds 5 to 15,              pace of growth in the layer. The case converges in    run ``chain,chains,low_weight``
      weight 12, leave the window flagged, as one growth                 16 sweeps and 7,977 cycles, corrected in its window
      round a step does
9.4   The plan argued that wrong pairings rise only where      medium    The schedule and the deferral of section 10. Every    ``test_every_two_event_chain_is_corrected``
      many clusters meet and rested on boundary chains and 20            one of the 5,040 streams is corrected without a flag
      drawn paths a distance. Two events joined by a straight            (r049)
      chain on column 5 of weight up to 12, at every pair of
      ends and layers, fail 552 cases, 546 of them logical
      errors without a flag, of which one growth round a step
      corrects 83
====  =======================================================  ========  ====================================================  ==============================================

The review found the latency bound of section 6.3 intact: a later growth
round at the caps with the sweep end takes 160 cycles against the 207 of a
step and a sweep end, and 840 decodes at 1% to 10% with drawn budgets
passed the budget by 72 cycles at most. Every straight chain from either
boundary on every column at d = 5, 9, 13 and 25, in layers 0, 1, 12, 21, 22
and 23, was corrected without a flag, and no converged window left a
syndrome. The joined mark is clear in the first step of every sweep, and
setting it is a change of ``ROOT``, so it cannot end growth for good. Near
both ends of the window a cluster can still climb two layers in a sweep,
because a layer that joined as O in the first step grows after the second
step's ``SWAP``, which feeds case 9.1. With four growth rounds from the
first sweep, a chain of 7 in round 0 on qubits (10, 9) to (10, 15) reached
both boundaries through stale odd bits; the single sweeps correct it.

Run r048 (pace study of the missed cases) decoded cases 9.1 to 9.3 and the
chain of 12 from the north boundary at d = 25 under both schedules. At
union-find's pace every case was corrected once the budget allowed, but the
chain needed 34,981 cycles, because a quiet step then spent 42 of its 59
cycles on the ``MOVE`` of a layer. That led to the change of section 10.

10 Review of union-find's pace, the third record and the deferral
=================================================================

The change gives every step one growth round, overlaps each layer's
transfer with the step's rounds through a third record per element, and
defers the clusters that meet the window's top. It was reviewed against the
requirements, the specification and the interface, by working cases through
the reference model and by hand calculation, while the RTL was written. The
deferral changed during the review: the first form is described in rows
10.1 and 10.2, which it failed, and the review then worked the rule that
the specification now states. The faults below were found.

====  =======================================================  ========  ====================================================  ==============================================
no.   failing case                                             severity  fix                                                   cover
====  =======================================================  ========  ====================================================  ==============================================
10.1  The first form of the deferral deferred every cluster    high      Only clusters that reach the top edge, or the         ``make flag-study`` streams (r049); the model
      with an event in layers 12 to 23 and ranked those                  lateral boundary in an upper layer, are deferred,     tests' boundary chains and two-event chains
      layers' identifiers first. The carry is one bit a site,            carried in the edge values 0 and 1 of the root;
      so half of every window fell into layer 0 of the next,             identifiers rise with the layer again
      about 63 events a window at 0.5%, and streams of ten               (specification, sections 2.4 and 5.6). No stream
      windows ended in logical errors without a flag: 14 of              fails at 0.1% to 1% (100 each, r049), and the
      100 at 0.5% and 20 of 40 at 1%, where one growth round             staircase closes
      a step without deferral failed none. Thirteen data
      errors on qubits (12, y), y = 0 to 12, each alone in
      round 12 + (y mod 12), leave one event carried at site
      (12, 6), which the next window pairs with the south
      boundary
10.2  In the first form an upper identifier ranked below the   high      The lateral boundary ranks below every identifier in  the model tests' boundary chains in rounds 11,
      boundary's value, so a cluster that took one could no              every layer, with 1 in the upper layers and 2 below   12 and 23; review script of the 360 cases,
      longer close on the lateral boundary and grew to the               them (specification, section 2.4). The case           outside the tree
      top. Six data errors on qubits (12, 0) to (12, 5) in               converges in 15 sweeps and 7,494 cycles, and 360
      round 6 and one on (12, 6) in round 12, weight 7, flag             such chain-and-pair cases flag none, the longest
      the window after 36 sweeps and 18,412 cycles, and one              12,519 cycles
      boundary error in round 12 takes 26 sweeps at every
      distance
10.3  The third record does not fit the frozen tile outline    high      None keeps both the frozen outlines and the stated    the floorplan check in CI (its utilization
      at the stated utilization. It adds 1,120 flops, and the            starts. The outlines that the die goals hold are      item listed as pending); both die-area goals
      tile synthesizes to 4,432.2 um2 (r049), 65.5% of the               kept: the tile routes at 78.9% with no router DRC     in sign-off
      frozen core against the 58% start of the requirements;             violation and the top with none either (r049). Both
      holding 58% needs a die of about 8,060 um2, over the               starts stand in the pending list
      7,132 um2 goal, and a tile array taller than the SRAM
      flank. The top's flat start rises to 56.9% against 52%
10.4  Deferral moves a cluster's corrections into a later      medium    The specification (sections 5.6 and 7.2) states       documents; the bench's carry run and the
      window's frame, and nothing flushes them. One data                 which frame carries a deferred cluster's              deferred boundary cluster of the model tests
      error on boundary qubit (12, 0) in round 12 leaves its             corrections, and the integration notes (section 1)
      frame empty, and its correction comes one frame later.             ask the source to send rounds for at least one
      Where the syndrome stream stops, the last window's                 window after the last round of interest. No flush
      deferred events are never corrected, and neither the               command is added
      specification nor the integration notes said so
10.5  The cycle offsets of section 5.1 held under one reading  low       Section 5.1 names each cycle by the register that it  specification text; every bench run compares
      of 'in cycle c' only. Read as the SRAM's capture cycle,            loads, with the SRAM one cycle and the slot two       the frames with the model
      the shift in cycle 3i+5 would take word 0 of the next              cycles after the address register
      row and the write of word 0 would sample the row before
10.6  The documents and the model tests were out of step with  low       Restated with the figures of r049; the expected       ``make model-test`` in CI
      the change: the tile's pin count, the chain lengths,               failures are plain tests and the old tests test the
      the strict expected failures of section 9, the release             present schedule
      1.1 chain-of-7 test and the pace study's rule names
====  =======================================================  ========  ====================================================  ==============================================

The review worked the cases below without a fault, on the rule now
specified: streams of ten windows at 0.1% to 1%, 1,000 drawn paths of
weight 8 to 12 at d = 25 and 400 at d = 9, 2,660 event pairs near layer 12
and the window joins, every single error at d = 3 and 1,500 pairs at d = 5,
and cases 9.1 to 9.3. The latency bound of section 6.3 sums to 19,137
cycles, 63 under the limit, and an empty window's first sweep takes 498
cycles. A schedule model of the transfers found, in 1,500 schedules with
random step lengths and budgets, no SRAM port conflict and no read of a
held or stale layer, and the stale layer left in P at each turn is written
back before it is read. A core reset during a ``MOVE`` clears the SRAM
enables, and the next decode rewrites every layer and record. The root hop
gains a select on its local side only. Scan chains grow to about 350 flops
a tile and 2,925 a core chain, and the outer edge's 338 pins fit its
tracks.
