.. ===========================================================================
.. r27_release_23_layout.rst : spares, stubs and trees of release 2.3
.. ===========================================================================

================================================
Run 27: spares, stubs and trees of release 2.3
================================================

1 Cause
=======

Release 2.2 could not hold li1 and mcon, because release 2.1's spare outputs
carry no contact, and its changed paths kept +0.066 ns of setup at ss, with
the spares 37 to 144 um from the logic (runs 23 and 24). Release 2.3 lays
release 2.0's RTL out again with spares whose pins all carry a contact and a
met1 stub, at a pitch derived from release 2.2's nets, and judges their reach
on the final layout. Every attempt below ran the development build at eight
threads from the placement on.

2 Reach
=======

Release 2.2's 49 nets into and out of its spares were timed at ss on the
sign-off parasitics of run 24, and the added delay of a stage was fitted
against its routed length for each kind of driver (integration notes,
section 15.7). A drive-1 spare drives 82 um of wire within the 0.30 ns
margin, a drive-2 spare 176 um and a drive-4 spare 291 um, and routed wires
run 1.39 times the straight distance, so the straight reaches are 59, 127 and
209 um. Logic clusters at 59 um would take some 700 sites and exceed the 3 %
share on their own, so the logic clusters stand within 80 um, where a drive-2
leg adds 0.19 ns, and the full clusters of the larger kinds within 200 um,
the drive-4 reach.

3 Spare placements
==================

The attempts are listed in the following table, each judged by the floorplan
check on its final layout.

=======  ===========================================  ==========  =====================================
Attempt  Spares                                       Share       Final layout
=======  ===========================================  ==========  =====================================
1        106 full clusters within 150 um (logic       2.90 %      7 cells beyond 150 um and 17 beyond
         kinds, no logic set), 338 logic clusters of              80 um: clock and repair cells placed
         ``inv_2``, 2 ``nand2_1``, ``nor2_1``,                    after the spare step where placement
         ``o21ai_1`` within 80 um, over the bins                  had left no cell
         that hold cells at placement
2        as 1, with every bin where a cell may stand  3.54 %      both reaches met; share over 3 %, and
         served (1 um2 where it holds none): 147                  utilization 47.27 % against 47 %
         full and 509 logic clusters
3        as 2, full clusters within 200 um and        2.57 %      see section 6
         ``o21ai_1`` moved to them: 87 full and 509               (2.91 % with
         logic clusters                                           the tie cells)
=======  ===========================================  ==========  =====================================

4 Contacts and stubs
====================

Every spare input takes its contact from its tie net's route, as in release
2.1. Each output now gets a net of its own and a contact with a met1 stub.
Four ways of drawing the stub were tried in the route stage.

=======  ===============================================  ====================================
Attempt  Stub                                             Result
=======  ===============================================  ====================================
1        a block pin on met1 1.5 um beside the output     the router stopped: 250 pins with no
         during routing, removed after                    access point (DRT-0073), shut in by
                                                          the block pins
2        an upright block pin over the output's           11 to 37 pins shut in, with three
         access point, chosen clear of the other          ways of choosing the point
         pins' points
3        drawn after routing at the first access point    2,568 of 2,689 outputs drawn, 121
         whose contact and stub keep clear of every       without a clear point, since the
         other net's met1 and contacts                    routes of the tie nets and the logic
                                                          cross the spares on met1
4        as 3, and where no point is clear, the nets      every output drawn; 104 to 137 nets
         that cross the preferred point's stub are        routed again, 0 router violations
         routed again with the stubs held as special
         wires
=======  ===============================================  ====================================

The router drops the wires of a net that has a single pin, so the stubs
stand as special wires while the crossing nets are routed again, and as
wires after. The stub is 0.46 um along the contact's track (0.11 um2 with
the contact's met1), or across it where the track is taken. The reset pins
of the spare flops are drawn on met1 in the cell and take their tie net
without a contact, which the floorplan check accepts.

5 Clock trees
=============

The tree builder gave some trees 0.4 to 0.5 ns late in release 2.1 for a
reason not found (run 20). On attempt 1's placement, the first build gave
``u_intake0``'s and ``u_intake1``'s gated trees 3.562 and 3.395 ns against a
median of 3.246 ns at ss on global routes. Their first level drove the 1.0
to 1.2 mm from the gate to the first cluster with a ``clkbuf_16`` or
``bufinv_16`` (0.48 to 0.55 ns), where the trees in line used one ``inv_12``
or ``inv_16`` (0.20 to 0.24 ns). Rebuilt alone with the same settings they
came to 3.049 and 3.055 ns. In every call of the builder with four or more
nets some tree came out late, with and without the data-path timing, at 4
and 8 threads and with the tree balance off, so the cause is the joint build
of the 17 leaf nets in one call. Built one net a call, the balanced tree
means came to 3.207 to 3.380 ns against 3.277 to 3.441 ns, with 306 hold
buffers against 337, but ``u_intake3.u_bank_b``'s SRAM offset fell to 0.024
ns against 0.25 ns, since one delay cell did not delay it enough, so the
clock stage keeps its joint build and its rebuild of late trees (clock tree
document, section 1).

6 Figures
=========

The figures below come from the development build of commit ``b022865``
(``make gds THREADS=8``, then the clock check on an extraction of the final
layout set up as sign-off's, ``checks/clock_check.tcl``).

==========================================  ===========================================
Figure                                      Release 2.3 (development build)
==========================================  ===========================================
Clusters                                    596: 87 full, 509 logic, 24 with a clock gate
Spare cells by kind                         87 each of ``a21oi_1``, ``and2_1``,
                                            ``buf_4``, ``inv_4``, ``mux2_1``,
                                            ``o21ai_1``, ``or2_1``, ``xnor2_1``,
                                            ``xor2_1``; 96 ``sdfrtp_1``, 24
                                            ``sdlclkp_1``; 509 ``inv_2``, 1,018
                                            ``nand2_1``, 509 ``nor2_1``
Spare area                                  2,939 cells, 16,756 um2, 2.57 % of the
                                            placed logic (2.91 % with 596 tie cells)
Reach on the final layout (previous build)  0 cells beyond 200 um of a full cluster and
                                            0 beyond 80 um of a logic cluster; 103
                                            SRAM-channel cells beyond 200 um, up to
                                            443 um, 430 within reach of a mouth
Stubs                                       2,939 drawn, 108 nets routed again,
                                            0 router violations
Setup WNS, ss, function mode (flow)         +0.704 ns
Hold WNS, ff, function mode (flow)          +0.120 ns
Unscheduled skew, ss                        0.455 ns (2.716 to 3.171 ns), goal 0.50 ns
Latest insertion delay, ss                  3.377 ns, at ``u_intake1.u_bank_a``'s SRAM
SRAM offsets, ss (plan +0.25 ns)            8 of 8 within the 0.075 ns aim, +0.235 to
                                            +0.303 ns
Hold buffers                                699 cells, 3,174 um2, 0.41 % of the cell area
==========================================  ===========================================

On the first build of this commit's parent, ``u_intake1``'s two SRAMs came to
+0.142 and +0.109 ns, outside the aim, since no single delay cell that the
ECO stage may swap in lay between the two nearest the plan. The ECO stage now
puts a second cell between the first and the sink where one cell misses the
aim and keeps it where it comes nearer: both SRAMs came to +0.303 and +0.273
ns with a ``clkdlybuf4s25_1`` and a ``clkbuf_2``, and release 2.1's offsets,
all within the aim with one cell, give the stage nothing to add.

The planted-fault copy of the final layout (``make spare-check-bad``) failed
the floorplan check's ``spare contacts`` item on the output whose contact
was taken out and its stub left on met1, and both reach items (and the SRAM
keep-out) on the gate moved onto an SRAM.

The floorplan check on the final layout of this commit passed 70 of 72
items: every spare item (596 clusters, 2.52 % of 754,445 um2 of other
standard cells, 0 cells beyond either reach, 107 channel cells beyond 200
um up to 443 um with 439 within reach of a mouth, 0 of 8,707 spare pins
without a contact), but both utilization items failed at 47.00 % against at
most 47.0 %. The ECO stage's two delay cells and the 92 hold buffers that
the later SRAM clocks then needed (699 against 607) added 364 um2 to a layout
that passed at the limit before. The final DEF of the clean clone's build
(a second checkout, ``make signoff THREADS=8``) equals the
development build's byte for byte.

**Trial of release 2.2's change.** ``make trial-layout THREADS=4`` made the
change from 36 of release 2.3's spares. The plan's cuts were set again for
release 2.3's polarities (grade 2 of branch 0 at stage 3, grade 1 of branch 1
at stage 2, grade 2 of branch 1 at stage 0), and branch 2 reads its inverted
grade nets, since its true grade-3 net is formed from its grade-2 net and
reading it closed a combinational loop. The change's logic check passed 17
of 17 items. Setup at ss after the change's first route was -2.662 ns (ff
hold +0.120 ns): the single-reference logic is on the larger kinds, which
stand only in the full clusters, 219 to 230 um from the reference bits, and
its path then runs through eight to ten spare stages. The held route left
2 router violations (a met1 spacing at a tie net of cluster c35 and a met2
short between two of the change's nets), so ``make trial-held`` stopped at
its read-back check. Its layout (``held/final/pdvc.def``) was then judged by
``signoff run signoff/pdvc23t.toml --only frozen,slack,electrical -j 4``:

==========================  ==================================================
Check                       Result
==========================  ==================================================
frozen                      PASS, 11 of 11 items: no cell added, removed,
                            resized or moved, and li1, mcon, via4 and met5 as
                            release 2.3 has them
slack                       FAIL: setup -3.679 ns at ss in function mode,
                            ``u_combiner.first_set[1]`` to
                            ``u_combiner.transfer[9]``, 15 of 19,196
                            endpoints; hold +0.120 ns at ff
electrical                  FAIL: 37 pins over the 1 ns slew at ss (worst
                            ``spare_c35_mux2_1_0/S``, 2.501 ns) and 4 over
                            their capacitance (``spare_c125_nor2_1_0/Y``,
                            87.7 fF against 50.4 fF)
==========================  ==================================================

The changed paths ran from the reference bits through the single-reference
logic on ``nor2_1`` and ``mux2_1`` spares that drive wires of 100 to 230 um,
which also broke the slew and capacitance limits.

Attempt 2 builds the single-reference test of the logic clusters' kinds
alone (two or more of r0 to r2 as r0 r1 or r2 (r0 or r1), one as any and not
two, the choice by r3 as a nand of nands, and both polarities on ``inv_2``
cells), so its 15 gates stand 44 to 110 um from the reference bits. The
change's logic check passed 17 of 17 items, and the first route gave -0.839
ns of setup at ss. The held route left 3 router violations (a met1 spacing
at the tie net of cluster c125, a met1 short between the ``keep`` and
``single`` nets and the same met2 short at x 1701.24 um as in attempt 1) and
an antenna on ``keep``, after its three rounds. On its layout the same
sign-off run gave:

==========================  ==================================================
Check                       Result (attempt 2)
==========================  ==================================================
frozen                      PASS, 11 of 11 items
slack                       FAIL: setup -1.333 ns at ss in function mode,
                            ``u_combiner.first_set[1]`` to
                            ``u_combiner.transfer[9]``, 15 of 19,196
                            endpoints; hold +0.120 ns at ff
electrical                  FAIL: 16 pins over the 1 ns slew at ss (worst
                            ``spare_c152_inv_2_0/A``, 2.073 ns) and 3 over
                            their capacitance (``spare_c351_nor2_1_0/Y``,
                            72.4 fF against 50.4 fF)
==========================  ==================================================

Attempt 2's plan is the one committed. Its worst path still crosses the
``keep`` and ``raise`` nets, which an ``inv_2`` drives to all four branches,
and the ``r3`` net, 106 um from the reference bits.

7 Not covered
=============

* A clean clone beside the locked limits ran ``make signoff THREADS=8
  SIGNOFF_FLAGS=--record``: SIGNOFF PASS pdvc23, 29 checks (drc 1,737 s),
  setup +0.705 ns at ss, hold +0.120 ns at ff, 124.18 mW on the workload
  (cells and tree 55.05 mW; release 2.1 123.46 and 54.32 mW), 773,660 um2 of
  cells; its figures are in ``signoff.csv``. No release run
  (``signoff run --release``) and no ``make views`` were made.
* The trial's held route leaves 2 router violations, so its frozen check
  (which passed) was judged on a layout that the read-back check refused;
  the trial's setup misses the 0.30 ns goal (-1.333 ns at sign-off with the
  second plan, -3.679 ns with the first) and 16 pins break the slew limit:
  the ``keep`` and ``raise`` nets run from one ``inv_2`` to all four
  branches. Two plans were tried on release 2.3.
* Release 2.1's final DEF was rebuilt byte for byte before the ECO stage's
  second delay cell was added (commit ``decf5e3``), not after; the new step
  does not act on release 2.1, whose offsets all lie within the aim with one
  cell, but the rebuild was not repeated.
