.. ===========================================================================
.. r043_timing_trace.rst
.. Flow and sign-off timing of release 1.2 compared
.. ===========================================================================

============================================
r043 Flow and sign-off timing of release 1.2
============================================

The routed databases of release 1.2 (commit 6f021eb, r042) were timed
again, path by path, to find where the flow's slack and sign-off's part.
Nothing was changed for this record. The router was run on the flow's
database with sign-off's parasitics and one or two corners loaded, and
the top's worst paths of r040 and r041 were read from the netlists and
parasitics of their sign-off runs.

Tile
----

The ten worst setup endpoints are output ports in both readings: the
flow's ECO reads ``inner_out[74]`` at +7.9 ps and sign-off at +39.1 ps,
and the other nine differ by 28 to 31 ps in the same way. The path from
``g_row[4].g_col[7].u_pe.w_parent[2]`` launches at 220.7 ps in both, and
its data arrive within 1.7 ps of each other. The difference lies in the
capture side of the output budget, which both read from the same
constraint, a 1,000 ps external delay against the register nearest the
mean clock arrival.

The table below splits the difference. Times are at SS, in ps.

=======================================================  ==========  ==========
part                                                     flow        sign-off
=======================================================  ==========  ==========
data arrival at the port                                 394.6       392.8
reference register                                       w_root[0]   last_syndrome
                                                         of r0 c5    of r3 c0
clock at the reference register, as applied              179.2       217.0
common path credit (CRPR)                                8.3         0
required time                                            402.6       432.0
slack                                                    +7.9        +39.1
=======================================================  ==========  ==========

- **How each side applies the budget (28.4 ps).** The router takes the
  reference register's early arrival, derated by 0.95, and credits the
  clock path that it shares with the launching register. Sign-off takes
  the same register's late arrival for a late check and gives no credit.
  The mean arrival that the specification's budget counts from is
  198.5 ps, so the flow reads the budget 9.9 ps harder than the
  specification and sign-off 18.5 ps easier.
- **Reference register (0.8 ps).** Sign-off times one corner a session
  and takes the register nearest the mean at SS. The flow holds SS and FF
  together and takes the register nearest the mean at both, whose early
  arrival is 0.8 ps less.
- **Parasitics (1.7 ps).** The router's extraction of the routed tile
  gives 8.3% more wire capacitance in all than sign-off's on the same
  layout (10% on the median net), so every path reads about 1% longer in
  the flow. On a port path of 170 ps that is 1.7 ps, and on the tile's
  longest register paths of 1.15 ns it is about 12 ps.
- **Derates and corner.** Both sides apply 5% early and late derates on
  cells and nets and time the SS libraries. Neither adds a difference.

Neither side is wrong about the register-to-port paths: the router
reads them harder than the specification, which the flow may, and
sign-off's reading cannot be changed by the project. The flow's
constraints were therefore left as they are. The flow must instead keep
the tile's register paths well clear of the ports' level, because
sign-off reads those paths only 12 ps better than the flow and the ports
31 ps better.

Top
---

The top's sign-off setup fell from +111.2 ps (r040) to +82.0 ps (r041).
The table below gives the worst paths of the two runs in both, timed
with the tile's slow view on the netlists and parasitics of their
sign-off runs, in ps.

=====================================================================  =======  =======
path                                                                   r040     r041
=====================================================================  =======  =======
``u_tile_r0_c1/cor_data[20]`` to ``u_packer.data_q[44]``               +111.2   +627.0
``tile_rst_n_q[0]`` to ``u_tile_r0_c0/rst_n``                          +250.3   +81.9
``m_axis_cor_tready`` to ``u_packer.m_axis_cor_tdata[20]``             +137.6   +92.6
=====================================================================  =======  =======

The worst path of r040 is far from critical in r041, and the fall comes
from the reset of tile row 0, column 0. In r041 that reset travels
through ten repeaters where r040 used five. They stand alternately near
x = 22 um and x = 48 um on their way up from the strip at y = 11 um to
the tile at y = 263 um, so the net runs about 200 um further than it
must, and the path takes 413 ps after the register where r040 took
262 ps. Setup repair added the repeaters at three stages
(``rebuffer2581`` and ``2585`` at placement, ``5322`` to ``5327`` after
the tree, ``13358`` to ``13361`` on global routes) and never moved the
older ones. The path still meets its budget. The ready input of the
correction stream lost 45.0 ps on its way into the packer, because its
cells came out smaller. Both paths lie well above the repair's margins,
where the repair gives slack away for area, so such moves between
layouts are expected.

The flow itself read the top's worst paths 12 to 23 ps short of
sign-off. The final stage and the ECO read the constraints before
extracting the wires, so the input budgets took their reference register
from arrivals without wire delay. That register's late arrival on
extracted wires was 454.1 ps, where sign-off's reference reads
437.2 ps, so the flow launched every input 16.9 ps later. With the
constraints read again after extraction, the router read the reset path
at +82.3 ps against sign-off's +82.0 ps, and the ready paths into
``m_axis_cor_tdata[7]`` and ``[20]`` at +84.8 and +85.6 ps against +91.1
and +90.9 ps. The remaining 5 to 6 ps on those paths is the router's
heavier extraction.

Findings
--------

- Tile: the 28 to 31 ps on the worst endpoints come from how the two
  timers apply a reference register's clock to an output budget (28.4),
  the reference register (0.8) and the router's extraction (1.7). The
  flow's reading stays harder than the specification's.
- Top: the constraints of the route, ECO, final and view stages are read
  once the parasitics are known. The fall of top setup is the repeater
  chain of one tile reset, which still meets timing.
