.. ===========================================================================
.. r24_release_22.rst : release 2.2, the first spare-cell change
.. ===========================================================================

================================================
Run 24: release 2.2, the first spare-cell change
================================================

1 Cause
=======

Release 2.2 raises the settle's grades 2 and 3 by one step while a single
branch stays (block specification, section 2.9; rule of run 22) on release
2.1's final layout, from its spare cells (run 23). This run is its release
run: ``make change-signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a clean
clone of commit ``fb831d7`` beside the locked limits, with an empty build
folder. It rebuilt release 2.1 from its sources, whose final DEF came out
equal, byte for byte, to run 20's, applied the patch and the plan, and ran
the change's sign-off and the project's own checks on the changed layout.

2 Verdicts
==========

The sign-off of the change ended as follows::

    SIGNOFF OPEN pdvc22 (not signed off): 29 passed; open: frozen, goals; not applicable: rebuilt, levels, record

The figures of this run were written to ``runs/signoff.csv``, which the
release commit ``f03345b`` holds. The run with the release bars on that commit
and the same build (``signoff run signoff/pdvc22.toml --release``) passed the
record check, 25 of 25, and the faults, 3 of 3, and ended::

    SIGNOFF FAIL pdvc22 (not signed off): 30 passed; failed: frozen, goals; not applicable: rebuilt, levels

The open items are the three rows of ``tb/pending`` for ``pdvc22``: the
frozen layers li1 and mcon, with 46 pin contacts new or moved (run 23,
section 4), and the setup goal at ss in function mode, +0.066 ns against
+0.30 ns. Every other check passed, the frozen check's cell and layer items
among them: no cell added, removed, resized or moved, and via4 and met5
unchanged. The own checks gave:

==========================  ============================================================
Check                       Result on the changed layout
==========================  ============================================================
Clock check                 pass: unscheduled skew 0.413 ns (2.708 to 3.121 ns), latest
                            sink 3.220 ns, 8 of 8 SRAM offsets within the aim
Floorplan and scan check    69 of 70 items: the spare ties pass against the edit list
                            (31 spares, 87 pins); spare reach fails, 6 cells 152 to
                            179 um from a whole cluster, as on release 2.1's final
                            layout
Bad edit                    the check fails on an edit list whose first pin names
                            another net (``spare_c48_nand2_1_0/A``)
Four-state check            pass, 2,000 cycles of the workload on the patched RTL
Scan shift                  pass, all nine chains, 0 mismatches
Hand-off views              ``make change-views``: abstract check 13 of 13, model
                            comparison 24 of 24 at ss and at ff, skew plan with the
                            achieved offsets (``views/skew_plan.rst``)
==========================  ============================================================

3 Figures
=========

The figures of release 2.2 against release 2.1 (run 20) are given in the
following table. Every figure outside the changed paths equals release
2.1's.

=========================================  ===============================  ===============================
Figure                                     Release 2.2                      Release 2.1
=========================================  ===============================  ===============================
Spares used                                31: 8 ``nand2_1``, 6             none
                                           ``nor2_1``, 4 ``inv_2``, 3
                                           ``inv_4``, 3 ``o21ai_1``, 2
                                           ``or2_1``, 2 ``buf_4``,
                                           ``buf_2``, ``xor2_1``,
                                           ``mux2_1``
Frozen: cells added, removed, resized,     0, 0, 0, 0                       n/a
moved
Nets rerouted (sign-off)                   57                               n/a
Setup WNS func: ss, tt, ff                 +0.066, +3.997, +4.747 ns        +0.664, +3.997, +4.747 ns
Setup WNS shift: ss, tt, ff                +0.948, +6.455, +8.624 ns        same
Hold WNS func: ss, tt, ff                  +0.391, +0.195, +0.120 ns        same
Hold WNS shift: ss, tt, ff                 +0.505, +0.236, +0.134 ns        same
Unscheduled skew at ss (clock check)       0.413 ns                         0.413 ns
Sign-off's ``clock_skew_ns``               0.394 ns                         0.394 ns
Latest insertion at ss                     3.220 ns, an SRAM pin            3.220 ns
SRAM offsets at ss (plan +0.25 ns)         +0.193 to +0.309 ns, 8 of 8      same
Hold and repair cells                      686, 0.46 %                      686, 0.46 %
IR drop at tt                              0.328 % VDD, 0.342 % VSS         same
Wire                                       4.115 m                          4.11 m
Mutants, coverage                          30/30, 18/20 (92 and 108         30/30, 18/20; 100 %, 99.0 %
                                           survive); 100 % lines, 99.0 %
                                           branches
Faults                                     3 of 3 caught by the bench       n/a
=========================================  ===============================  ===============================

The three worst setup paths at ss in each mode, and hold paths at ff, on the
sign-off's parasitics::

    func  ss setup  +0.066  u_combiner.pending[3] -> u_combiner.transfer[0]
                    +0.179  u_combiner.pending[3] -> u_combiner.transfer[2]
                    +0.200  u_combiner.pending[3] -> u_combiner.transfer[3]
    shift ss setup  +0.948  u_ring_node.req_addr[2] -> u_regs.rdata[9]
                    +0.967  u_ring_node.req_addr[8] -> u_regs.rdata[11]
                    +0.995  u_ring_node.req_addr[3] -> u_regs.rdata[5]
    func  ff hold   +0.120  u_rst_ring.stage2_q -> u_ring_node.word_tag_q[2] (removal)
                    +0.120  u_rst_ring.stage2_q -> u_ring_node.word_tag_q[0] (removal)
                    +0.120  u_rst_ring.stage2_q -> u_ring_node.word_tag_q[3] (removal)
    shift ff hold   +0.134  u_combiner.lms_i[2][0][2] -> u_combiner.lms_i[3][0][2]
                    +0.135  ring_in_data[4] -> u_ring_node.data_q[4]
                    +0.137  ring_in_data[15] -> u_ring_node.data_q[15]

The worst path through each changed condition, from the stage's report on
the flow's extraction, is given in the following table. The single-reference
test has 3.684 ns of setup slack and more, and every changed path has at
least +0.865 ns of hold slack at ff.

============  =========================================  ==========  ===========
Branch        Changed condition, last spare              Setup, ss   Hold, ff
============  =========================================  ==========  ===========
0             grade 1, ``spare_c11_nor2_1_1``            +0.459 ns   +1.002 ns
0             grade 2, ``spare_c11_inv_2_0``             +0.702 ns   +0.865 ns
1             grade 1, ``spare_c36_buf_4_0``             +0.516 ns   +1.101 ns
1             grade 2, ``spare_c36_buf_2_0``             +0.225 ns   +0.984 ns
2             grade 1, ``spare_c36_inv_4_0``             +0.395 ns   +1.058 ns
2             grade 2, ``spare_c36_inv_2_0``             +0.699 ns   +0.997 ns
3             grade 1, ``spare_c11_inv_2_1``             +0.179 ns   +1.040 ns
3             grade 2, ``spare_c11_inv_4_0``             +0.066 ns   +0.976 ns
============  =========================================  ==========  ===========

The SRAM offsets from the clock check on the sign-off's parasitics
(``views/skew_plan.rst`` of the hand-off views), against the plan of +0.25 ns:

========================  ========  =======  =======
Sink                      Achieved  Lead ss  Lead ff
========================  ========  =======  =======
``u_intake0.u_bank_a``    0.274     0.264    0.125
``u_intake0.u_bank_b``    0.278     0.271    0.120
``u_intake1.u_bank_a``    0.262     0.254    0.146
``u_intake1.u_bank_b``    0.263     0.250    0.145
``u_intake2.u_bank_a``    0.193     0.191    0.096
``u_intake2.u_bank_b``    0.309     0.306    0.141
``u_intake3.u_bank_a``    0.247     0.246    0.134
``u_intake3.u_bank_b``    0.203     0.198    0.110
========================  ========  =======  =======

The power check at tt on the workload, by group, against release 2.1 (mW):

======================  ===========  ===========
Group                   Release 2.2  Release 2.1
======================  ===========  ===========
Clock                   13.40        13.40
Sequential              18.83        18.83
Combinational           22.10        22.10
SRAMs                   69.14        69.14
Cells and clock tree    54.33        54.32
All                     123.47       123.46
======================  ===========  ===========

4 Not checked
=============

* The goal of +0.30 ns of setup at ss is missed (+0.066 ns), and li1 and mcon
  change at 46 pin contacts (run 23); both stay listed, so release 2.2 is not
  signed off.
* The floorplan check's reach item fails on the final layout, for cells that
  release 2.1's repair and clock stages placed or moved after its spare step.
* The F1 grading goal is met at 40 to 36 dB only (run 22).
* The SRAM figures are estimates, as in every release.
