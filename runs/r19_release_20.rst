.. ===========================================================================
.. r19_release_20.rst : power study, clock gating and sign-off of release 2.0
.. ===========================================================================

=========================================================
Run 19: power study, clock gating and release 2.0
=========================================================

1 Cause
=======

Release 1.1 (commit ``bfd447b``) draws 152.4 mW at tt on the power workload,
83.3 mW of it in cells and clock tree. Of its 9,083 symbol-domain flops, the
coefficient tables are written only from the register ring but are clocked at
every edge behind hold multiplexers, the CORDIC and pilot estimator work on 4
symbols in 128, and each interpolator steps once every 8 symbols. Release 2.0
recovers that power with clock gates and keeps release 1.1's outputs bit for
bit.

2 Power study of release 1.1
============================

2.1 The run
-----------

Release 1.1 was rebuilt on this machine from a clone of commit ``bfd447b``
(``make eco-gds eco-source THREADS=4``) and the sign-off command's power
check ran alone on it (``signoff run signoff/pdvc_eco.toml --only power``).
It gave the power of run 18 to the last digit::

    PASS  power        4 of 4 items passed, 343 s
    figures: power_mw=152.39

    power_mw                152.389   internal_power_mw      61.164
    clock_power_mw           20.866   switching_power_mw     35.149
    sequential_power_mw      39.049   leakage_power_mw        0.076
    combinational_power_mw   23.345   macro_power_mw         69.130

The cells and clock tree, the total less the SRAMs' share, draw 83.26 mW.

2.2 Power by register group
---------------------------

``flow/power_groups.py`` reads that run's ``power/instances.tsv`` and
``activity/activity.tcl``, groups the flops by register name with indices
and unit numbers taken out, and gives each group's flop count, power and the
largest share of edges at which one of its bits changes (Q share). The
groups of 64 flops or more and all that the plan below gates are:

=================================  =====  ========  =======
Group                              Flops  mW        Q share
=================================  =====  ========  =======
``u_interp.coef``                  3,584  13.998    0.0000
``u_interp.product_i2``            448    1.512     0.0337
``u_combiner.lms_i``               208    1.192     0.5077
``u_combiner.lms_q``               208    1.190     0.4971
``u_interp.window``                256    1.018     0.0039
``u_interp.difference_i1``         256    0.866     0.0080
``u_interp.coef_i1``               224    0.765     0.1250
``u_intake.bank_din_b``            128    0.716     0.2563
``u_intake.rd_b_q``                124    0.716     0.9994
``u_intake.bank_din_a``            128    0.709     0.2593
``u_intake.rd_a_q``                124    0.679     0.9995
``u_derot.q_cos`` (and three more  108    0.554 to  0.50
products of 108)                          0.589
``u_pilot_est.u_cordic.z``         128    0.442     0.0367
``u_pilot_est.u_cordic.y``         121    0.423     0.0327
``u_pilot_est.u_cordic.x``         120    0.414     0.0416
``u_pilot_est.sum_i``, ``sum_q``   64     0.257     0.031
``u_interp.newest``                64     0.254     0.0039
``u_interp.theta``                 64     0.222     0.0579
``u_interp.near_i1``, ``near_i2``  64     0.214     0.0039
``u_pilot_est.u_cordic.tag``       27     0.110     0.0622
``u_interp.window_ok``             16     0.063     0.0002
``u_pilot_est.u_cordic.x_fold``,   17     0.058,    0.046,
``y_fold``                                0.060     0.036
``u_pilot_est.new_phase``          16     0.059     0.0334
=================================  =====  ========  =======

A register group that loads rarely draws most of its power at the clock
pin, whatever its data does: the coefficient tables change at no edge of the
workload and draw 14.0 mW, 36 % of the sequential power. The intake,
derotator and combiner groups change at a third to all of the edges and
gain nothing from a gate. By unit, over the groups of 16 flops or more,
the four interpolators hold 5,040 flops and 19.13 mW, the derotators 964 and
5.37 mW, the intakes 928 and 5.02 mW, the combiner 892 and 4.88 mW, and the
pilot estimator 574 and 2.08 mW.

2.3 Gating plan
---------------

The loads come from the architecture: a ring write for a coefficient word
(none in the workload), a pilot group for the sums, the CORDIC and the
estimator's output (4 edges in 128, 3.1 %), a window shift once per pilot
interval (0.78 %), and an interpolator step once every 8 symbols (12.5 %).
Each group's enable is the register or strobe that already selects the load
in release 1.1, so the hold multiplexers go and no new timing path is made:
the enables are registers or their decodes, a cycle ahead of the gate. A
coefficient word gets a gate of its own (14 flops): a write loads one word,
so a wider gate would clock three idle words with it. The other groups get
gates of 16 to 36 flops, so that one cell with one buffer drives them.

The saving of a group is predicted as its flop power times the share of
edges at which its gate stays closed, since a closed gate stops the clock
pins and the data does not change:

========================  =====  ============  ======  ==============
Group                     Flops  1.1 power mW  Duty    Saving mW
========================  =====  ============  ======  ==============
Coefficient words         3,584  13.998        0       13.998
Newest phase              64     0.254         0.78 %  0.252
Window                    272    1.081         0.78 %  1.073
Track stage I1            544    1.845         12.5 %  1.614
Track stage I2            512    1.726         12.5 %  1.510
Track register I3         64     0.222         12.5 %  0.194
Pilot sums                128    0.514         3.1 %   0.498
CORDIC fold               34     0.118         3.1 %   0.114
CORDIC stages             396    1.389         3.1 %   1.346
Estimator phase output    16     0.059         3.1 %   0.057
Total                     5,614  21.206                20.657
========================  =====  ============  ======  ==============

The gates cost power of their own: a closed ``sdlclkp`` still switches its
clock input at every edge (the eight branch gates of release 1.1, open,
take 6.7 uW each in internal power), counted at 3 uW a gate, 1.0 mW for 333
gates; the load flags of the interpolators add about 0.13 mW. The clock
tree drives 3,793 sinks in place of 9,091: its leaf level (12.81 mW in
release 1.1) falls in proportion, 7.5 mW, and a quarter of the upper levels
(6.97 mW) goes with it, 1.7 mW. The prediction is 83.26 - 20.66 + 1.0 +
0.13 - 9.2 = 54.5 mW for cells and tree and 123.7 mW in all, against the
targets of 66 and 135 mW. The goals of the configuration are the prediction
plus 5 %: 57.3 mW and 129.8 mW.

3 RTL
=====

The unit gates of the specification's section 2.10 went into the RTL at
commit ``e995f41``: 333 gates, 5,663 of the 9,115 flops behind them, and no
hold multiplexer left in front of a gated group. A gate with reset flops
behind it is open while the symbol-domain reset is asserted, since a
simulator clears such a flop only on an edge of its clock or reset, and the
locked bench failed without that term. The sign-off's mutant check then
could not model the design: an array written from several gated clocks (the
window, the I1 and I2 taps, the CORDIC stages and the pilot sums) reached
its prover as a memory with four or nine write clocks (``$mem_v2``), which it
cannot read, so no survivor was tried for equivalence or set aside, and the
counts fell to 27 of 30 and 16 of 20. Commit ``134a124`` gives every such
register a variable of its own; the prover then read the design, and the
counts came back to 30 of 30 (2 proved equivalent, 1 set aside by rule) and
18 of 20 (2 set aside), with mutants 92 and 108 surviving (section 6).

Synthesis gives 57,386 cells, 9,115 registers and 2,099,518 um2 with the
SRAMs (release 1.1: 61,762 cells and 2,129,219 um2): 341 clock gates
(``sdlclkp_2`` 281, ``sdlclkp_4`` 60), and the hold multiplexers gone.

4 Clock tree trials
===================

The tree of release 1.0 and 1.1 ends the trunk in a branch point with a tap
for each quadrant and the eight branch gates. The trials below were run on
one placement of commit ``e995f41`` (utilization 44.60 %), each to the tree
as built, before balance cells (``flow/cts.tcl`` writes it as
``cts/tree.odb``), and read at ss on global routes. The figure that decides
is the latest tree mean, since the balance brings every tree up to it.

=====  =============================================  ==================  ================  ================
Trial  Unit gates                                     Gated flops (ns)    Ungated taps      Slew at gated
                                                                          (means, ns)       flops, ss
=====  =============================================  ==================  ================  ================
C      on gate taps, a tree below each gate by the    3.10 to 4.03        3.26 to 3.45      up to 163 ps
       tree builder (each gate's net listed)
I      on gate taps, drawn in to 20 um, gate alone    3.29 to 3.70        3.42 to 3.70      455 to 673 ps
       (``sdlclkp_4``)
A      in the quadrant trees, one buffer below each   3.34 to 4.41        means 3.48 to     up to 284 ps
       gate                                                               4.27
B      on gate taps, one ``clkbuf_4`` or ``_8``       3.31 to 3.59        3.14 to 3.65      up to 284 ps
       below each gate
E      as B, with ``clkbuf_8`` or ``_16``             3.27 to 3.78        3.28 to 3.68      up to 179 ps
F      as E, trunk in four spans                      3.13 to 3.72        2.85 to 3.53      up to 179 ps
N2     as E, tree builder with                        2.85 to 3.54        3.04 to 3.70      up to 179 ps
       ``-no_insertion_delay``
=====  =============================================  ==================  ================  ================

The tree builder, left to count the time behind the gates, made a gate
tap's tree wait for its slowest gate: the same 92 gates gave trees 1.26 and
2.04 ns long in two trials that differed only in how far the flops were
drawn in. With ``-no_insertion_delay`` it builds to the gates and the
balance, which reads the registers, does the rest. A gate alone cannot drive
its flops (``sdlclkp_4`` on 34 flops: 0.6 ns of slew at ss), and the tree
builder's own tree below a gate (two inverters, 0.27 ns) took as long as one
buffer but left the gate's own net to the builder. More trunk stages (F, and
six spans) did not bring the branch point earlier: the last stage's load, not
the span, sets it. Taps moved to their registers' centres loaded the branch
net and made every tree 0.3 to 0.5 ns later; the taps' bypass, tried after
the tree was built, did the same.

Trial N2 was taken through the clock stage with its balance (N3) and routed,
and the clock check on the extracted layout gave a latest insertion of
3.465 ns (an SRAM pin with its offset still untrimmed at +0.411 ns), the
unscheduled flops from 2.914 to 3.415 ns (skew 0.502 ns), setup +0.769 ns at
ss and hold +0.106 ns at ff. Its settings are those of commit ``fa0b628``.

5 Layout of release 2.0
=======================

The flow of commit ``fa0b628`` was run from synthesis to GDS (``make place
route gds``, 8 threads; the placement at 6 and at 8 threads came out the
same, as did every later stage in the clean clone of section 6). Placement
gave 61,597 cells at 44.59 % utilization with setup met on ideal clocks. The
clock stage drew the unit gates' flops in and placed 333 gates and 332 gate
buffers; its trees before balance lay at 3.02 to 3.45 ns (gate taps 3.18 to
3.45 ns, ungated taps 3.22 to 3.39 ns, branch gates 2.84 to 3.36 ns) on the
global-route estimate, and balance cells brought them to 3.20 to 3.47 ns. It
added 251 hold cells (0.20 %) and ended with setup +0.498 ns at ss and hold
+0.100 ns at ff. Two banks of ``u_intake1`` could not reach their SRAM
offsets from their gated tree, which came out later than the plan wanted,
and their capture registers moved to a buffer of their own fed from higher
in the tree (clock tree, section 3).

The route stage gave 0 router and 0 antenna violations, 4.19 m of signal
wire, and on the extraction made as sign-off's setup +0.615 ns at ss and
hold +0.094 ns at ff, with three SRAM offsets outside the aim of 0.075 ns.
The ECO stage set each SRAM pin's cell (offsets +0.194 to +0.303 ns on its
extraction), added 114 cells, rerouted 88 nets and ended with setup +0.611
ns at ss, hold +0.121 ns at ff and 0 router violations.

The worst setup path at ss is the same in both modes, the register ring's
read-back from ``u_ring_node.req_addr[5]`` into ``u_regs.rdata[2]`` (+0.612
ns), a crossing timed by ``set_max_delay`` without clock latency. In release
1.1 the worst was the LMS step into the weight registers (+0.013 ns), whose
copied cone the ECO had placed among release 1.0's locked cells with wires
twice as long as 1.0's. Placed anew by the placer with the rest of the
combiner, the settle logic and the weight registers go where the data flow
puts them, and the LMS step closes with +1.213 ns at ss with no loop offset
(the clock check's loop table), so the skew plan has no loop row. The worst
path of the symbol domain alone runs from the frame position
``u_frame.ipos[6]`` through the near-phase select into stage I1 of
interpolator 1 (+0.682 ns).

6 Sign-off of release 2.0
=========================

6.1 The runs
------------

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran in a fresh clone of
commit ``7e60d9e`` beside the locked limits, from an empty build folder, after
``make gds kit feed-points THREADS=8`` (synthesis to GDS in 20 minutes; every
stage's report equal to the main build's). The sign-off command ended as
follows::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 12 s
    PASS  bench        16 of 16 items passed, 16 s
    PASS  coverage     3 of 3 items passed, 23 s
    PASS  structure    6 of 6 items passed, 40 s
    PASS  crossings    9 of 9 items passed, 118 s
    PASS  equiv        6 of 6 items passed, 199 s
    PASS  grid         7 of 7 items passed, 220 s
    PASS  placement    4 of 4 items passed, 236 s
    PASS  macros       7 of 7 items passed, 236 s
    PASS  antenna      1 of 1 items passed, 295 s
    PASS  parasitics   3 of 3 items passed, 321 s
    PASS  electrical   19 of 19 items passed, 322 s
    PASS  slack        45 of 45 items passed, 324 s
    PASS  corners      12 of 12 items passed, 326 s
    PASS  gatesim      24 of 24 items passed, 491 s
    PASS  constrained  19 of 19 items passed, 491 s
    PASS  clocks       16 of 16 items passed, 491 s
    PASS  exceptions   3 of 3 items passed, 491 s
    PASS  sdc          21 of 21 items passed, 493 s
    PASS  power        4 of 4 items passed, 526 s
    PASS  ir           2 of 2 items passed, 681 s
    PASS  routing      6 of 6 items passed, 695 s
    PASS  mutants      2 of 2 items passed, 752 s
    PASS  rtl          7 of 7 items passed, 1040 s
    PASS  lvs          10 of 10 items passed, 1227 s
    PASS  drc          3 of 3 items passed, 2131 s
    PASS  goals        10 of 10 items passed, 0 s
    N/A   record       23 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS pdvc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The project's own steps of ``make signoff`` all passed (``build/signoff/
steps.tsv``): ``signoff-run``, ``clock-check-signoff``, ``floorplan-check``,
``xprop``, ``p-variants`` and ``scan-shift``. The recorded figures were
committed as ``63ceba1`` (release 1.1's configuration's rows left with it),
the clone moved to that commit, which changes no input of any stage, and
``signoff run signoff/pdvc.toml --release`` ran on the same build
(section 6.4). ``make views THREADS=4`` ran on the same build: LEF check 13
of 13, model comparison 24 of 24 at ss and at ff.

6.2 Figures
-----------

=========================================  ==================================================
Figure                                     Release 2.0 (run 19)
=========================================  ==================================================
Power at tt, workload                      123.75 mW (goal 129.8, target 135)
Cells and clock tree                       54.62 mW (goal 57.3, target 66)
Clock, sequential, combinational, SRAMs    13.82, 18.74, 22.06, 69.13 mW (1.1: 20.87, 39.05,
                                           23.34, 69.13)
Setup WNS func: ss, tt, ff                 +0.611, +4.166, +4.759 ns
Setup WNS shift: ss, tt, ff                +0.611, +6.392, +8.628 ns
Hold WNS func: ss, tt, ff                  +0.394, +0.197, +0.121 ns
Hold WNS shift: ss, tt, ff                 +0.426, +0.218, +0.126 ns
SRAM offsets at ss (plan +0.25 ns)         +0.199 to +0.315 ns, all within the 0.075 ns aim
Latest insertion at ss (clock check)       3.160 ns at ``u_intake0.u_bank_b.u_sram/clk0``
Unscheduled skew at ss (clock check)       0.600 ns (2.523 to 3.123 ns); sign-off's
                                           ``clock_skew_ns`` 0.570 ns
Mean latency at ss (sign-off)              2.826 ns; port skew 0.140 ns
Clock slew at tt                           143.3 ps (limit 150)
Hold cells                                 597 cells, 2,809 um2, 0.38 % of 743,184 um2
IR drop at tt                              5.92 mV (0.329 %) VDD, 6.16 mV (0.342 %) VSS
Utilization, final                         46.40 %; cell area 743,414 um2
Cells                                      57,378 after synthesis (sign-off's count),
                                           71,198 placed with taps and fill
Wire                                       4.19 m; DRC 0, router 0, LVS and antenna clean
Mutants                                    30 of 30 (100 %), 18 of 20 (90 %); 92 and 108 survive
Coverage                                   100 % of 774 lines, 99.0 % of 307 branches
=========================================  ==================================================

The clock-gating checks are the setup and hold checks at each gate's
``GATE`` pin, which the sign-off's timing (``timing/<mode>/<corner>/sta.tsv``)
lists for all 341 gates in both modes: setup +2.908 ns or more at ss (the
coefficient word gates, whose enables come from the ring node's held
address; +8.825 ns at ff) and hold +1.211 ns at ss and +0.393 ns or more at
ff.

The three worst setup paths at ss in each mode, and hold paths at ff::

    func  ss setup  +0.612  u_ring_node.req_addr[5] -> u_regs.rdata[2]   (ring crossing)
                    +0.682  u_frame.ipos[6] -> u_interp1.g_i1[1].difference[15]
                    +0.698  u_ring_node.req_addr[1] -> u_regs.rdata[12]  (ring crossing)
    shift ss setup  +0.612  u_ring_node.req_addr[5] -> u_regs.rdata[2]
                    +0.698  u_ring_node.req_addr[1] -> u_regs.rdata[12]
                    +0.874  u_ring_node.req_addr[5] -> u_regs.rdata[9]
    func  ff hold   +0.121  u_rst_ring.stage2_q -> u_ring_node.word_tag_q[2] (removal)
                    +0.121  u_rst_ring.stage2_q -> u_ring_node.word_tag_q[0] (removal)
                    +0.121  u_rst_ring.stage2_q -> u_ring_node.word_q[1]     (removal)
    shift ff hold   +0.126  scan_in[2] -> u_intake3.in_q[6]
                    +0.133  u_intake1.rd_b_q[11] -> u_intake1.bank_din_b[22]
                    +0.133  u_intake1.rd_a_q[19] -> u_intake1.bank_addr_a[0]

6.3 Power by group
------------------

``flow/power_groups.py`` on the release run's power report, against the
rebuilt release 1.1 of section 2 (flops, mW):

========================  ==============  ==============
Group                     Release 1.1     Release 2.0
========================  ==============  ==============
Coefficient words         3,584, 13.998   3,584, 0.000
Newest phase              68, 0.270       68, 0.003
Window                    272, 1.081      272, 0.012
Track stage I1            544, 1.845      544, 0.262
Track stage I2            512, 1.726      512, 0.235
Track register I3         64, 0.222       64, 0.034
Pilot sums                128, 0.514      128, 0.042
CORDIC fold               35, 0.121       35, 0.006
CORDIC stages             369, 1.279      369, 0.063
Estimator phase output    16, 0.059       16, 0.003
Gated groups              5,592, 21.115   5,592, 0.660
All flops                 9,083, 39.054   9,115, 18.738
========================  ==============  ==============

The gated groups save 20.46 mW against the 20.66 mW predicted, and the clock
tree 7.05 mW against 9.2 mW; the 341 gates (the eight branch gates
included) draw 0.94 mW and the 332 unit gate buffers 0.21 mW. The enables' duty on the workload, read from the same
run's activity at each gate's output, is 0.05 % for the coefficient words
(the reset edges alone: the workload writes no coefficient), 0.83 % for the
newest phase and the window, 12.55 % for stages I1 and I2 and 12.56 % for
I3, 3.16 % for the pilot sums and 3.11 % for the CORDIC and the phase output.
Synthesis keeps 369 of the CORDIC stages' 408 flops and 512 of stage I2's
544, the rest being constant bits.

6.4 Release run
---------------

``signoff run signoff/pdvc.toml --release --out build/signoff/pdvc.release
-j 8`` ran in the same clone at commit ``63ceba1`` on the same build. It ended
as follows; every figure of the record equalled the committed one::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 16 s
    PASS  bench        16 of 16 items passed, 19 s
    PASS  coverage     3 of 3 items passed, 24 s
    PASS  structure    6 of 6 items passed, 48 s
    PASS  crossings    9 of 9 items passed, 143 s
    PASS  equiv        6 of 6 items passed, 213 s
    PASS  grid         7 of 7 items passed, 214 s
    PASS  antenna      1 of 1 items passed, 216 s
    PASS  placement    4 of 4 items passed, 269 s
    PASS  macros       7 of 7 items passed, 296 s
    PASS  parasitics   3 of 3 items passed, 338 s
    PASS  electrical   19 of 19 items passed, 338 s
    PASS  slack        45 of 45 items passed, 341 s
    PASS  corners      12 of 12 items passed, 342 s
    PASS  gatesim      24 of 24 items passed, 541 s
    PASS  clocks       16 of 16 items passed, 560 s
    PASS  constrained  19 of 19 items passed, 560 s
    PASS  exceptions   3 of 3 items passed, 563 s
    PASS  sdc          21 of 21 items passed, 564 s
    PASS  power        4 of 4 items passed, 566 s
    PASS  ir           2 of 2 items passed, 665 s
    PASS  routing      6 of 6 items passed, 690 s
    PASS  mutants      2 of 2 items passed, 769 s
    PASS  rtl          7 of 7 items passed, 1040 s
    PASS  lvs          10 of 10 items passed, 1227 s
    PASS  drc          3 of 3 items passed, 2061 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS pdvc: 30 passed; not applicable: frozen, rebuilt, levels, faults

``report.json`` holds ``verdict`` PASS and ``release`` true.

7 State
=======

Release 2.0 is commit ``63ceba1``. Its targets are met: power 123.75 mW
(target 135, goal 129.8) and cells and tree 54.62 mW (target 66, goal 57.3)
against release 1.1's 152.39 and 83.26 mW, every locked limit in both modes
at every corner, and every own check. Two items are met with no margin or
below release 1.1 and are listed in the README: the unscheduled skew at ss
is 0.600 ns against 0.6 ns, set by ``u_intake1``'s capture registers, which
the clock stage moved to an earlier net to keep that branch's SRAM offsets;
and the control-logic mutant draw is 18 of 20 against release 1.1's 19 of
20, the new survivor 108 being a reset of a load flag that no port can show
(verification plan, section 9.2). The clock gating review's cases G3 and G5
have no test, and release 1.1's settle weaknesses F1 and F2 and mutant 92
stand as they were.

