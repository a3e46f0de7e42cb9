.. ===========================================================================
.. r013_coverage_checks.rst
.. Coverage, new bench cases and the project's own checks
.. ===========================================================================

===========================================================
r013 Coverage, new bench cases and the project's own checks
===========================================================

Coverage
--------

The sign-off command's coverage check was run on the mesh over the twelve
bench runs, first on the cases of r010 and then on the cases of commit
58ecdcc, with the RTL unchanged. The figures are below.

=============================  ==================  ==================
figure                         r010 cases          58ecdcc cases
=============================  ==================  ==================
lines                          99.48% (766 / 770)  100% (769 / 769)
branches                       98.94% (375 / 379)  100% (378 / 378)
mutants caught, all            24 of 30            24 of 30
mutants caught, control        15 of 20            16 of 20
bench run time (12 runs)       31 s                24.7 s
=============================  ==================  ==================

The control figure of r010's record (16 of 20) does not agree with its own
log, which lists five control survivors. The chain case gained a window with
two measurement errors in a row on every site, far enough apart that every
active element grows to 2, which catches the growth counter's high bit stuck
at 0. The budget case gained a window whose budget runs out in the last step
of its first sweep, and the ring run now makes its mid-window write while
``scan_mode`` holds both handshake requests. One exclusion remains, the
default arm of the sequencer's state decode, whose codes 13 to 15 never
occur. The tile's own coverage over the same runs is 272 of 272 lines and
161 of 161 branches.

The survivors that remain are seven mutants in elements of mesh columns 12
to 15, which are never active at d = 21 or below, one in the ring node's
status copy, which only makes the status word one read fresher, one in an
element's history reset, which every window overwrites before expansion,
and one in the tile's drain flag, which changes drain data only while
``cor_valid`` is low.

Own checks
----------

The project's own checks were each run on a bad input and refused it
(``test-sim-checks``, ``test-sta-checks``). On the routed layouts of r011
and r012 they gave the figures below.

==========================  =============================================  ========
check                       figure                                         result
==========================  =============================================  ========
scan shift, tile            16 chains of 233 or 234 flops                  pass
scan shift, top             16 core chains of 1,964 to 1,973 stages and    pass
                            a ring chain of 145, in the specified order
four-state reset            15 output groups known after each reset, on    pass
                            the RTL and on both final netlists
flat timing                 func setup +21.0 ps at SS, hold +22.6 ps at    pass
                            SS and +11.9 ps at FF, in both modes
flat clock insertion        483.2 ps at SS, derated, skew 86.7 ps          pass
SLVT share                  see r014                                       
utilization                 tile 58.0% at its floorplan, top 47.6% flat    top miss
==========================  =============================================  ========

The four-state run also counts flops. After each reset none of the 13,397
flops with a reset is unknown, and 17,368 of the 18,238 flops without one
are, which is the vertex state that expansion writes before any read. That
is reported and not judged. The shift simulation has no delays, so shift
hold is left to the timing checks.
