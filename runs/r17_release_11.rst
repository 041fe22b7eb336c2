.. ===========================================================================
.. r17_release_11.rst : sign-off of the release 1.1 ECO layout
.. ===========================================================================

=============================================
Run 17: sign-off of release 1.1 (ECO layout)
=============================================

1 Run
=====

``make eco-signoff THREADS=6 SIGNOFF_FLAGS=--record`` ran in a fresh clone of
commit ``d6b5a8c`` beside the locked limits, on top of run 16's release 1.0
build in the same clone. It applied the patch to a copy of the sources,
synthesized it, ran the ECO stage on release 1.0's final layout (the same
figures as trial 14 of run 15, with the chain and clock-leaf fixes), wrote the
GDS, renewed nothing in ``signoff/pdvc_eco.toml`` (its exceptions were up to
date), and ran the sign-off command and the project's own checks on the ECO
layout. The sign-off ended as follows::

    PASS  lock         1 of 1 items passed, 0 s
    OPEN  slack        44 of 45 items passed, 809 s
            fail setup/func/ss_100C_1v60: -0.37978 ns (at least 0),
            u_combiner.pos_c4[6]$_DFF_PP0_/Q to u_combiner.weight[2][8]$_DFFE_PP0P_/D;
            35 of 18799 endpoints miss, by 7.017 ns in all
    ERROR equiv        5 of 6 items passed, 1068 s
            error registers: 7 of 9083 registers' next states are undecided:
            u_combiner.phase_error[10], ... and 2 more
    FAIL  clocks       14 of 16 items passed, 1289 s
            fail slew/func/tt_025C_1v80: 193 ps (at most 150),
            u_combiner.interval_error[1][5]$_DFF_PP0_/CLK; 7 of 9083 pins over
    PASS  drc          3 of 3 items passed, 4687 s
    PASS  goals        16 of 16 items passed, 0 s
    SIGNOFF FAIL pdvc-eco (not signed off): 27 passed; failed: equiv, clocks;
    open: slack; not applicable: rebuilt, levels, faults, record

Bench, gate-level simulation (24 of 24), coverage (100 % of 745 lines, 302
of 305 branches), mutants (30 of 30, 19 of 20, with 92 surviving as in
release 1.0), the RTL check against the patched RTL, structure, crossings,
frozen (7 of 7), placement, macros, grid, routing, antenna, power, IR drop,
parasitics, corners, electrical, sdc, constrained, exceptions, DRC and LVS
passed. The record check had no rows of this configuration yet and was not
applicable; ``--record`` wrote them to ``runs/signoff.csv``.

The lock check passed (1 of 1). ``signoff run --release`` on the ECO's
configuration was not run: the release bars allow nothing open, and the
configuration has open rows, so its verdict could only be a fail.

2 ECO
=====

The ECO stage's report gives the patch and its repair, listed in the
following table, and the frozen check the figures against release 1.0's
final DEF.

==============================================  ==================
Figure                                          Value
==============================================  ==================
registers added, with changed inputs, removed   98, 64, 0
cells copied from the new netlist               6,119
cells removed as dead                           5,464
repair cells (setup, hold, slew)                3,060
scan chains                                     0 to 5: 1,109;
                                                6, 7: 1,108; 8: 213
cells_added (frozen check)                      9,272 (goal at most 12,434)
cells_removed                                   5,464 (goal at most 6,550)
cells_resized, cells_moved                      0, 0 (goals 0)
nets_rerouted                                   17,884
==============================================  ==================

Timing before and after the ECO, on sign-off's extraction, is given in the
following table (setup WNS and hold WNS, ns).

======  ======  ==================  ==================
Mode    Corner  Release 1.0         Release 1.1
======  ======  ==================  ==================
func    ss      +0.916 / +0.466     -0.380 / +0.466
func    tt      +3.943 / +0.228     +3.933 / +0.227
func    ff      +4.760 / +0.107     +4.755 / +0.107
shift   ss      +1.010 / +0.475     +0.727 / +0.492
shift   tt      +6.713 / +0.228     +6.607 / +0.227
shift   ff      +8.765 / +0.107     +8.737 / +0.107
======  ======  ==================  ==================

The worst setup paths at ss in function mode all end at the weight registers
and run through the copied LMS step: ``u_combiner.pos_c4[6]`` to
``u_combiner.weight[2][8]`` at -0.380 ns, and in trial 14 of run 15, with the
same structure, ``u_combiner.error_q[9]`` and ``u_combiner.error_i[8]`` to
``u_combiner.weight[2][4]`` and ``weight[2][8]`` at -0.467 and -0.276 ns. The
launch registers are clocked at 3.00 to 3.08 ns and the weight registers at
2.60 to 2.63 ns, and the weight registers' ``sdfrtp_1`` takes 0.72 ns of
setup. In shift mode the worst setup path at ss is release 1.0's ring read
path, ``u_ring_node.req_addr[3]`` to ``u_regs.rdata[10]`` at +0.727 ns, which
the ECO slowed by 0.28 ns through the load of new cells beside it. The worst
hold path at ff in both modes is release 1.0's
``u_intake1.rd_a_q[12]`` to ``u_intake1.bank_din_a[23]`` (scan data) at
+0.107 ns, which the ECO did not touch.

3 Own checks
============

The project's own checks on the ECO layout gave the results in the following
table.

=======================  ======  ==================================================
Check                    Result  Figures
=======================  ======  ==================================================
clock check              fail    insertion 3.049 ns (limit 3.5), unscheduled skew
                                 0.541 ns (0.6), every offset within 0.15 ns of
                                 plan, two outside the flow's aim of 0.075 ns, repair
                                 and hold cells 2.43 % of cell area (budget 8 %)
floorplan and scan       fail    63 of 65: utilization 47.05 % against 46 % +- 1;
                                 chains traced and balanced (1,108 and 1,109 flops)
four-state reset check   pass    2,000 cycles, no unknown
scan shift               pass    all nine chains
=======================  ======  ==================================================

The SRAM offsets against their plan of +0.25 ns at ss, from the clock check on
sign-off's parasitics, are listed in the following table.

========================  ==================  ==================
SRAM                      Release 1.0         Release 1.1
========================  ==================  ==================
``u_intake0.u_bank_a``    +0.268              +0.267
``u_intake0.u_bank_b``    +0.217              +0.216
``u_intake1.u_bank_a``    +0.300              +0.352
``u_intake1.u_bank_b``    +0.251              +0.333
``u_intake2.u_bank_a``    +0.180              +0.180
``u_intake2.u_bank_b``    +0.240              +0.240
``u_intake3.u_bank_a``    +0.297              +0.300
``u_intake3.u_bank_b``    +0.291              +0.293
========================  ==================  ==================

4 Release 1.0 on the same clone
===============================

The sign-off command alone ran again on release 1.0's configuration in the
same clone, started on commit ``3bbb93e`` (the clone moved on to ``d6b5a8c``
while it ran; neither touches an input of release 1.0), with the pending
row of section 5 in place::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        45 of 45 items passed, 1321 s
    PASS  drc          3 of 3 items passed, 4589 s
    SIGNOFF PASS pdvc: 30 passed; not applicable: frozen, rebuilt, levels, faults

5 Misses and what limits them
=============================

Release 1.1 is not signed off. Its misses stand in ``signoff/pending``, each
with its figure, and are listed with what limits them in the following table.

===================  ==========================  ==========================================
Check                Figure                      What limits it
===================  ==========================  ==========================================
slack                setup -0.380 ns at ss,      release 1.0's weight and error registers
                     35 endpoints, TNS -7.02 ns  stay as they were, 0.4 ns apart on the
                                                 clock; four repair strategies of run 15
                                                 missed; the skew plan's loop-register
                                                 offset was not tried, since it moves
                                                 release 1.0's clock sinks
clocks               193 ps of clock slew at tt  new registers on release 1.0's leaf nets,
                     on 7 pins (limit 150 ps)    whose buffers the ECO holds; a leaf of
                                                 their own was not built
equiv                7 registers undecided       the layout keeps release 1.0's phase
                                                 detector products, the new netlist has
                                                 them synthesized afresh; the RTL check
                                                 passes and gate-level simulation passes
floorplan check      utilization 47.05 %         the patch adds 3,813 cells net, 3,060 of
                     (at most 47.0 %)            them from repair
clock check          two SRAM offsets outside    the new registers load the leaves near
                     the aim of 0.075 ns,        the combiner; both stay inside the
                     +0.352 and +0.333 ns        specification's 0.15 ns
===================  ==========================  ==========================================

The hand-off views of the ECO layout were written by ``make eco-views``: the
abstract check passed 13 of 13, the model comparison 24 of 24 at ss and at
ff, and both checks failed on their planted faults. Power at tt on the
workload is 152.6 mW (69.1 mW of it in the SRAMs, an estimate), and the
static drop 0.343 % on VDD and 0.357 % on VSS.
