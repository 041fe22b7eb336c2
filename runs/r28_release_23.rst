.. ===========================================================================
.. r28_release_23.rst : release 2.3's estimates, sign-off and release run
.. ===========================================================================

=====================================================================
Run 28: release 2.3's wire estimates, sign-off and release run
=====================================================================

1 Cause
=======

Release 2.3's final layout of run 27 missed the project's floorplan check on
utilization by 183 um2: 47.0037 % of the core (cells 773,661 um2, taps
55,741 um2, SRAMs 1,525,700 um2 over 2745.28 x 1825.12 um) against at most
47.0 %. The margin had gone to the ECO stage's second delay cells and their
hold buffers (run 27), but the larger part of the cell area was added
earlier, in the route stage's repair on the global routes: from a setup WNS
of -3.94 ns at ss it resized 24,615 cells (22,240 up) and added 4,513
buffers, 2.9 % of the cell area, and the routed layout then came out with
+0.70 ns of setup at ss, far more than the repair had aimed at (+0.05 ns).

2 Diagnosis
===========

The same clock-tree database (``cts/cts.odb``, the dev build of commit
``4c05fe6``) was routed globally in a scratch session, and the estimated
parasitics of each net were written as SPEF, once from the global routes and
once from the placement, and set against the route stage's extraction of the
routed layout (``route/extracted/ss.spef``, max rules) for the 60,321 nets
whose pins are the same in both. The estimates take the layer figures of the
layout flow's section 1 (``set_layer_rc``):

======================  ======  ============  ============  ============  ============
Extracted capacitance   Nets    Global route  Placement     Global route  Placement
                                (layer figs)  (layer figs)  (rules)       (rules)
======================  ======  ============  ============  ============  ============
under 5 fF              41,577  2.06          0.45          1.20          1.26
5 to 20 fF              12,139  1.21          0.40          1.10          1.11
20 to 50 fF             4,666   1.05          0.38          1.06          1.06
over 50 fF              1,939   0.96          0.36          1.02          1.01
======================  ======  ============  ============  ============  ============

(median ratio of estimate to extraction). The placement estimate is far too
low everywhere, so the clock stage's repair saw +0.471 ns at ss and did
little; the estimate on the global routes is right for long nets but twice
too high for short ones, which are most nets of every path. In the scratch
session the worst path on the global routes, the register read-back
``u_ring_node.req_addr[5] -> u_regs.rdata[1]`` (-4.90 ns), had 15.8 ns of
data path; on the placement estimate the worst path from the same register
(to ``u_regs.rdata[12]``) had 9.99 ns. The repair paid for the short nets'
excess with upsizing across the block. The layout tool's own message
(``EST-0322``, tools README, section 5) says that its estimates go by the
layer figures alone unless it is given extraction rules; with the slow
corner's rules given, both estimates came to within 1.0 to 1.26 times the
extraction (right-hand columns).

3 Fix
=====

The route stage of release 2.3 now gives the layout tool the slow corner's
extraction rules before its first estimate on the global routes (layout
flow, section 7.2; commit ``bace172``). Release 2.1 keeps the layer
figures. The stages before routing are unchanged, so the placement, the
spares and the tree are those of run 27. The development build at eight
threads (``make gds THREADS=8``) gave:

=========================================  ======================  ======================
Figure (flow, ss and ff)                   Run 27 (layer figures)  Run 28 (rules)
=========================================  ======================  ======================
Setup WNS on global routes, before repair  -4.636 ns               -5.309 ns
Endpoints missing setup there              1,017                   512
Design repair: resized, buffers            1,011, 1,355            1,150, 1,574
Setup repair: resized (up), buffers        24,615 (22,240), 4,513  12,308 (9,925), 2,573
Hold cells on global routes                302                     178
Setup, hold after repair (global routes)   +0.214, +0.136 ns       +0.146, +0.130 ns
Setup at ss, hold at ff (extracted)        +0.704, +0.120 ns       +0.362, +0.120 ns
ECO stage: cells added                     193                     277
Cell area, final                           773,661 um2             732,046 um2
Utilization, final                         47.00 % (47.0037 %)     46.17 %
=========================================  ======================  ======================

The setup repair now began at -3.39 ns on the register read-back
(``u_regs.rdata[4]``; run 27: -3.94 ns on ``u_regs.rdata[12]``), with 512
endpoints missing against 1,017. The setup
margin fell from +0.70 to +0.36 ns at ss, which keeps the +0.30 ns goal,
since the repair no longer pays for short nets that extraction does not
show. A clean clone built the same final DEF (SHA-256 ``761ed218...``).

4 Release 2.3 from a clean clone
================================

A clean clone of commit ``bace172`` beside the locked limits, with an empty
build folder, ran ``make signoff THREADS=8 SIGNOFF_FLAGS=--record``. Its
final DEF equals the development build's byte for byte. The sign-off ended
as follows::

    SIGNOFF PASS pdvc23: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its figures were written to ``runs/signoff.csv`` (commit ``6c1a38f``). The
project's own steps in the same run all passed:

=========================  ====================================================
Step                       Result
=========================  ====================================================
``clock-check-signoff``    pass: skew 0.463 ns (2.719 to 3.182 ns, goal 0.50),
                           insertion 3.382 ns at ``u_intake1.u_bank_a``'s SRAM,
                           8 of 8 offsets within the aim, 0 misses, 659 hold
                           cells, 2,988 um2, 0.41 %
``floorplan-check-final``  pass, 72 of 72 items: utilization 46.17 %; spares
                           18,993 um2 with their ties, 2.66 % of 712,850 um2;
                           0 of 67,883 cells beyond 200 um of a full cluster
                           or 80 um of a logic cluster; SRAM channel cells 104
                           beyond 200 um (up to 443 um, 436 within reach of a
                           mouth) and 447 beyond 80 um (up to 439 um); 0 of
                           8,707 spare pins without a contact
``spare-check-bad``        pass: the planted copy failed the spare contacts
                           item (``spare_c01_a21oi_1_0/Y``), both reach items
                           and the SRAM keep-out (``_053214_`` moved onto an
                           SRAM)
``xprop``                  pass: 2,000 cycles, 0 mismatches, 0 unknowns
``p-variants``             pass: P = 32 and P = 64
``scan-shift``             pass: 9 chains (8 of 1,112 or 1,113 flops, 1 of
                           213), 0 mismatches
=========================  ====================================================

The release run, ``signoff run signoff/pdvc23.toml --release --out
build/signoff/pdvc23.release -j 8``, ran in the same clone at commit
``6c1a38f`` on the same build::

    SIGNOFF PASS pdvc23: 30 passed; not applicable: frozen, rebuilt, levels, faults

with ``record`` 25 of 25 items against the figures that commit ``6c1a38f``
holds. Commit ``6c1a38f`` is release 2.3.

``signoff lock`` passed (LOCK PASS). The hand-off views were written by
``make views THREADS=4`` in the development build, whose final DEF equals
the clean clone's: the LEF check passed 13 of 13 items and the model
comparison 24 of 24 at ss and at ff. The skew plan with achieved offsets
(``reports/skew_plan.rst``, which the clock check also copies to
``views/``) is the clean clone's clock check on sign-off's parasitics
(section 5).

5 Figures of release 2.3
========================

From the clean clone's sign-off, against release 2.1's release run (run 20):

=========================================  ===============================  ===============================
Figure                                     Release 2.3                      Release 2.1
=========================================  ===============================  ===============================
Spare cells                                596 clusters (87 full, 509       106 clusters, 2,039 cells,
                                           logic), 2,939 cells, 16,756      17,141 um2
                                           um2; with ties 18,993 um2
Spare share of other cells (final)         2.66 % with the ties             2.26 % (2.31 % with the ties)
Setup WNS func: ss, tt, ff                 +0.363, +4.071, +4.802 ns        +0.664, +3.997, +4.747 ns
Setup WNS shift: ss, tt, ff                +0.722, +6.403, +8.615 ns        +0.948, +6.455, +8.624 ns
Hold WNS func: ss, tt, ff                  +0.385, +0.196, +0.120 ns        +0.391, +0.195, +0.120 ns
                                           (removal at tt and ff)
Hold WNS shift: ss, tt, ff                 +0.484, +0.247, +0.143 ns        +0.505, +0.236, +0.134 ns
Unscheduled skew at ss (clock check)       0.463 ns (2.719 to 3.182 ns)     0.413 ns (2.708 to 3.121 ns)
Sign-off's ``clock_skew_ns``               0.441 ns                         0.394 ns
Latest insertion at ss                     3.382 ns, an SRAM pin            3.220 ns, an SRAM pin
SRAM offsets at ss (plan +0.25 ns)         +0.239 to +0.309 ns, 8 of 8      +0.193 to +0.309 ns, 8 of 8
                                           within the 0.075 ns aim          within the aim
Mean latency at ss (sign-off), port skew   2.872 ns, 0.144 ns               2.787 ns, 0.105 ns
Clock slew at tt                           145.4 ps                         141.6 ps
Hold and repair cells                      659, 2,988 um2, 0.41 %           686, 3,462 um2, 0.46 %
IR drop at tt                              5.91 mV (0.328 %) VDD, 6.15 mV   5.91 mV (0.328 %) VDD, 6.16 mV
                                           (0.342 %) VSS                    (0.342 %) VSS
Utilization, final                         46.17 %                          46.70 %
Cell area, final                           732,046 um2                      758,496 um2
Cells placed, without taps and fill        71,499                           74,282
Wire                                       4.16 m                           4.11 m
Mutants, coverage                          30/30, 18/20; 100 % lines,       same
                                           99.0 % branches
=========================================  ===============================  ===============================

The offsets and insertion delay from the clock check on the clean clone's
sign-off parasitics (``reports/skew_plan.rst``):

========================  =======  ========  =======  =======
Sink                      Planned  Achieved  Lead ss  Lead ff
========================  =======  ========  =======  =======
``u_intake0.u_bank_a``    0.25     0.239     0.227    0.107
``u_intake0.u_bank_b``    0.25     0.287     0.281    0.125
``u_intake1.u_bank_a``    0.25     0.309     0.302    0.117
``u_intake1.u_bank_b``    0.25     0.280     0.263    0.113
``u_intake2.u_bank_a``    0.25     0.259     0.252    0.109
``u_intake2.u_bank_b``    0.25     0.262     0.251    0.121
``u_intake3.u_bank_a``    0.25     0.294     0.291    0.092
``u_intake3.u_bank_b``    0.25     0.260     0.257    0.085
========================  =======  ========  =======  =======

========  ======  =====  ========  ========  ========
Clock     Corner  Sinks  Earliest  Mean      Latest
========  ======  =====  ========  ========  ========
clk_sym   ss      8910   2.719     3.017     3.382
clk_sym   tt      8910   1.549     1.710     1.907
clk_sym   ff      8910   1.052     1.158     1.284
clk_ring  ss      213    0.983     0.992     1.002
clk_ring  tt      213    0.562     0.568     0.574
clk_ring  ff      213    0.391     0.396     0.400
========  ======  =====  ========  ========  ========

The three worst setup paths at ss in each mode, and hold paths at ff, from
sign-off's timing reports::

    func  ss  setup +0.363  u_interp2.g_i1[3].difference[2] -> u_interp2.g_i2[3].product[25]
                    +0.373  u_interp2.g_i1[3].difference[2] -> u_interp2.g_i2[3].product[27]
                    +0.393  u_frame.ipos[6] -> u_interp3.g_i1[1].difference[14]
    func  ff  hold  +0.120  u_rst_ring.stage2_q -> u_ring_node.word_tag_q[0] (removal)
                    +0.120  u_rst_ring.stage2_q -> u_ring_node.word_q[1] (removal)
                    +0.120  u_rst_ring.stage2_q -> u_ring_node.word_tag_q[1] (removal)
    shift ss  setup +0.722  u_ring_node.req_addr[8] -> u_regs.rdata[11]
                    +0.768  u_ring_node.req_addr[8] -> u_regs.rdata[0]
                    +0.996  u_ring_node.req_addr[2] -> u_regs.rdata[5]
    shift ff  hold  +0.143  u_combiner.lms_i[1][1][6] -> u_combiner.lms_i[2][1][6]
                    +0.143  ring_in_data[2] -> u_ring_node.data_q[2]
                    +0.144  u_interp0.newest[11] -> u_interp0.window_3[11]

The worst setup path at ss is now a product of interpolator 2 at +0.363 ns,
0.06 ns over the goal; release 2.1's was a track difference of interpolator
1 at +0.664 ns. The repair on the global routes now stops nearer its own
margin, since its estimate no longer overstates the short nets.

The sign-off power check at tt on the workload, by group, against release
2.1 (mW):

======================  ===========  ===========
Group                   Release 2.3  Release 2.1
======================  ===========  ===========
Clock                   13.74        13.40
Sequential              18.81        18.83
Combinational           20.47        22.10
SRAMs                   69.14        69.14
Leakage, in the above   0.076        0.076
Cells and clock tree    53.01        54.32
All                     122.15       123.46
======================  ===========  ===========

The combinational logic draws 1.63 mW less than release 2.1's, with 26,450
um2 less cell area; the clock draws 0.34 mW more, which was not traced to
its cells.

6 Release 2.1 rebuilt
=====================

Release 2.1 was rebuilt from a clean clone at commit ``4c05fe6`` (``make
RELEASE=2.1 gds THREADS=8``), and its ECO stage again in a clone of commit
``decf5e3``, the commit whose release 2.1 rebuild equalled run 20's, on the
same routed database: both final DEFs have SHA-256 ``ca2249dc...``. The
clone was then brought to ``bace172``; the route stage ran again, since its
inputs now hold the estimate hooks, and wrote the same routed database, so
the ECO and GDS stages were not redone and the final DEF is unchanged.

7 Trial of release 2.2's change on the new layout
=================================================

The route stage's new repair changed the buffering of the grade nets, so
the plan's cuts were set again from the chains on the new layout (grade 2 of
branch 0 at stage 2, grade 1 of branch 1 at stage 1, grade 1 of branch 2 at
stage 1; the other cuts as before). Three plans were run with ``make
trial-layout THREADS=4``; each passed the change's logic check, 17 of 17
items. Setup at ss is the flow's figure after the change's route:

=====  ==============================================  ===========  ======================
Plan   Spares                                          Setup at ss  Worst half
=====  ==============================================  ===========  ======================
2      run 27's second plan: spares by nearness, in    -1.595 ns    grade 2 of branch 3,
       plan order; drive-4 cells of the full clusters               ``o21ai_1`` at c31 to
       c04, c31 and c56 end five halves                             ``inv_4`` at c04, 137 um
3      single-reference test placed by name from the   -2.324 ns    grade 1 of branch 1,
       reference bits east, ``keep`` and ``raise`` on               a ``nor2_1`` 124 um
       the ``buf_4`` and ``inv_4`` of full cluster                  away driving the cut
       c04; every half ends on the cell that forms                  net's three loads
       it, worst half first
4      plan 3's single-reference test; every half      -0.956 ns    grade 1 of branch 2,
       placed by name: the two logic clusters within                ``nor2_1`` at c280 to
       50 um of the grades to the halves that lost                  ``buf_4`` at c31
       most when further off, drive-4 cells of c31
       and c56 after halves whose gate is far from
       the loads
=====  ==============================================  ===========  ======================

Plan 3 moved the single-reference test off the worst paths (its paths kept
+0.20 ns and more), but its halves, ending on ``nor2_1`` cells up to 124 um
from their loads, broke the slew limit by up to 1.5 ns. Plan 4 combines both
and is the committed plan. The held route and the sign-off's frozen, slack
and electrical checks were run on plans 2 and 4 (``make trial-signoff
THREADS=4``, which stops at its read-back check when the held route leaves
a fault; the checks were then run on its layout by hand with ``signoff run
signoff/pdvc23t.toml --only frozen,slack,electrical --out
build/signoff/pdvc23t -j 4``):

======================  ===============================  ===============================
Check                   Plan 2                           Plan 4
======================  ===============================  ===============================
Held route              0 router violations; antenna on  1 router violation (met2 short
                        3 nets (the cut nets of grade 2  of ``_010565_`` and
                        of branch 2 and grade 1 of       ``_010567_``, reference bits 0
                        branches 1 and 2) after three    and 1, at x 1699.9 um beside
                        rounds                           cluster c245); antenna on
                                                         ``net10512`` (grade 1 of
                                                         branch 1) after three rounds
frozen                  PASS, 11 of 11 items             PASS, 11 of 11 items
slack                   FAIL: setup -1.925 ns at ss,     FAIL: setup -1.042 ns at ss,
                        func, ``u_combiner.pending[3]``  func, ``u_combiner.pending[3]``
                        to ``transfer[2]``, 15 of        to ``transfer[10]``, 15 of
                        19,196 endpoints; hold +0.120    19,196 endpoints, 12.72 ns in
                        ns at ff                         all; hold +0.120 ns at ff
electrical              FAIL: 22 pins over the slew      FAIL: 12 pins over the slew
                        limit at ss (worst               limit at ss (worst
                        ``spare_c152_inv_2_0/A``, 2.119  ``_082722_/Y``, 1.599 ns, the
                        ns), 3 over their capacitance    grade-3 driver of branch 2 that
                                                         now also drives the wire to
                                                         c31), 2 over their capacitance
======================  ===============================  ===============================

On plan 4's held layout the sign-off's worst paths are, at ss (setup) and ff
(hold)::

    func  ss setup  -1.042  u_combiner.pending[3] -> u_combiner.transfer[10]
                    -1.037  u_combiner.pending[3] -> u_combiner.transfer[11]
                    -1.005  u_combiner.pending[3] -> u_combiner.transfer[7]
    shift ss setup  +0.722  u_ring_node.req_addr[8] -> u_regs.rdata[11]
    func  ff hold   +0.120  u_rst_ring.stage2_q -> u_ring_node.word_tag_q[0] (removal)
    shift ff hold   +0.141  u_combiner.inc_c3[3] -> u_combiner.inc_c4[3]

The worst path through each of plan 4's spares, from the change's own route
in the flow (setup at ss, then the same spare's worst hold at ff), worst
first::

    b2_mid      spare_c280_nor2_1_0      -0.956  u_combiner.transfer[10]    +1.215
    b2_half     spare_c31_buf_4_0        -0.956  u_combiner.transfer[10]    +1.215
    b1_mid      spare_c321_nor2_1_0      -0.673  u_combiner.transfer[6]     +1.144
    b1_half     spare_c56_buf_4_0        -0.673  u_combiner.transfer[6]     +1.144
    b1_hold     spare_c309_nand2_1_0     -0.657  u_combiner.transfer[6]     +1.119
    b1_3_8      spare_c309_nand2_1_1     -0.657  u_combiner.transfer[6]     +0.943
    b0_half     spare_c398_nor2_1_0      -0.656  u_combiner.transfer[0]     +1.033
    b1_either   spare_c309_nor2_1_0      -0.630  u_combiner.transfer[0]     +1.167
    b2_either   spare_c112_nor2_1_0      -0.516  u_combiner.transfer[10]    +1.310
    b3_not_3_8  spare_c112_nand2_1_1     -0.328  u_combiner.transfer[2]     +0.894
    b3_3_8      spare_c112_inv_2_0       -0.328  u_combiner.transfer[2]     +0.894
    b3_mid      spare_c511_nand2_1_0     -0.295  u_combiner.transfer[2]     +0.993
    b3_half     spare_c511_inv_2_0       -0.295  u_combiner.transfer[2]     +0.993
    b3_either   spare_c31_or2_1_0        -0.060  u_combiner.transfer[2]     +1.103
    b0_hold     spare_c168_nand2_1_0     -0.055  u_combiner.transfer[9]     +0.949
    b0_not_3_8  spare_c168_nand2_1_1     -0.055  u_combiner.transfer[9]     +0.916
    b0_3_8      spare_c168_inv_2_0       -0.055  u_combiner.transfer[9]     +0.916
    b2_3_8_n    spare_c31_a21oi_1_0      +0.055  u_combiner.transfer[11]    +1.029
    b2_3_8      spare_c31_inv_4_0        +0.055  u_combiner.transfer[11]    +1.029
    b3_hold     spare_c112_nand2_1_0     +0.091  u_combiner.transfer[2]     +0.997
    b0_either   spare_c168_nor2_1_0      +0.123  u_combiner.transfer[0]     +1.087
    any01       spare_c245_nand2_1_0     +1.103  u_combiner.transfer[11]    +1.622
    cab_n       spare_c245_nand2_1_1     +1.103  u_combiner.transfer[11]    +1.810
    two         spare_c125_nand2_1_0     +1.103  u_combiner.transfer[11]    +1.737
    one012      spare_c152_nor2_1_0      +1.103  u_combiner.transfer[11]    +1.735
    pick_one    spare_c257_nand2_1_1     +1.103  u_combiner.transfer[11]    +1.187
    single      spare_c125_nand2_1_1     +1.103  u_combiner.transfer[11]    +1.187
    keep_a      spare_c125_inv_2_0       +1.103  u_combiner.transfer[11]    +1.187
    raise       spare_c04_inv_4_0        +1.103  u_combiner.transfer[11]    +1.312
    none012     spare_c125_nor2_1_0      +1.534  u_combiner.transfer[10]    +1.534
    ab          spare_c245_nor2_1_0      +1.896  u_combiner.transfer[11]    +1.737
    ab_n        spare_c245_inv_2_0       +1.896  u_combiner.transfer[11]    +1.737
    pick_none   spare_c257_nand2_1_0     +1.919  u_combiner.transfer[11]    +1.223
    keep        spare_c04_buf_4_0        +2.110  u_combiner.transfer[2]     +1.187
    first3_n    spare_c152_inv_2_0       +4.190  u_combiner.transfer[10]    +1.236
    r3          spare_c257_nor2_1_0      +4.190  u_combiner.transfer[10]    +1.187
    r3_n        spare_c257_inv_2_0       +4.209  u_combiner.transfer[10]    +1.187

The pending paths run through the comparators into grade 1 of branch 2,
where ``b2_either`` (c112) and ``b2_mid`` (c280, 57 um east) add two
``nor2_1`` stages before the ``buf_4`` of c31. The limit is the clusters'
density at the grades: the two logic clusters within 50 um of them hold
eight gates, and the eight raised halves take 21 (plan 4), so half of them
stand 60 to 125 um off. The goal of +0.30 ns is not met after four plans
(two in run 27 on the earlier layout, three here, plan 2 counted in both);
the best, plan 4, misses the limit of 0 by 1.04 ns at sign-off.
