.. ===========================================================================
.. r12_closing_signoff.rst : whole sign-off of the closed layout
.. ===========================================================================

=========================================
Run 12: whole sign-off of the closed flow
=========================================

1 Run
=====

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran on a clean clone of
commit ``11cefe9`` with an empty build folder: synthesis, the flow to the GDS
in about 17 minutes, then the whole sign-off (about 61 minutes, DRC 45 of
them) and the project's own checks. The layout is the same as that of run 11
to the last figure. The sign-off command's verdict was SIGNOFF FAIL, with drc
and record failed only because the pending rows ``pdvc:drc`` and
``pdvc:record`` were still listed while nothing failed under them. Every own
check passed. The rows were then removed and ``runs/signoff.csv``, written by
this run, was committed.

2 Results
=========

The sign-off lines below are from ``build/signoff/pdvc.log``.

.. code-block:: text

   PASS  bench        13 of 13 items passed, 20 s
   PASS  coverage     3 of 3 items passed, 36 s
   PASS  equiv        6 of 6 items passed, 303 s
   PASS  slack        45 of 45 items passed, 547 s
   PASS  gatesim      18 of 18 items passed, 731 s
   PASS  clocks       16 of 16 items passed, 963 s
   PASS  ir           2 of 2 items passed, 1285 s
   PASS  mutants      2 of 2 items passed, 1316 s
   PASS  rtl          7 of 7 items passed, 2034 s
   PASS  lvs          10 of 10 items passed, 2182 s
   FAIL  drc          3 of 4 items passed, 3670 s
         fail pending/*: nothing fails under the pending row pdvc:drc: remove the row
   PASS  goals        8 of 8 items passed, 0 s
   FAIL  record       0 of 1 items passed, 0 s
         fail pending/*: nothing fails under the pending row pdvc:record: remove the row
         note: 18 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL pdvc (not signed off): 27 passed; failed: drc, record;
         not applicable: lock, frozen, rebuilt, levels, faults

The DRC deck ran 236 rules and found 0 violations (``drc_violations`` 0). The
own checks of ``make signoff`` gave the following verdicts.

.. code-block:: text

   pass  clock-check-signoff
   pass  floorplan-check
   pass  xprop
   pass  p-variants
   pass  scan-shift

The slack of each mode and corner is given in the following table, in ns.

======  ======  ========  ========
Mode    Corner  Setup     Hold
======  ======  ========  ========
func    ss      +0.916    +0.466
func    tt      +3.943    +0.228
func    ff      +4.760    +0.107
shift   ss      +1.010    +0.475
shift   tt      +6.713    +0.228
shift   ff      +8.765    +0.107
======  ======  ========  ========

3 Worst paths
=============

The three worst setup paths of each mode at ss and hold paths at ff are
given below, from ``timing/<mode>/<corner>/setup.rpt`` and ``hold.rpt``.

.. code-block:: text

   func ss setup
     +0.916  u_frame.ipos[6]                -> u_interp2.difference_i1[3][15]
     +1.010  u_ring_node.req_addr[3]        -> u_regs.rdata[10]           (max delay)
     +1.035  u_derot3.broadcast[1]          -> u_derot3.phi[15]
   shift ss setup
     +1.010  u_ring_node.req_addr[3]        -> u_regs.rdata[10]           (max delay)
     +1.250  u_ring_node.req_addr[1]        -> u_regs.rdata[2]            (max delay)
     +1.349  u_ring_node.req_addr[3]        -> u_regs.rdata[0]            (max delay)
   func ff hold (the same three in shift, on clk_scan)
     +0.107  u_intake1.rd_a_q[12]           -> u_intake1.bank_din_a[23]
     +0.109  br0_agc[1]                     -> u_intake0.in_agc[1]
     +0.109  u_intake1.rd_a_q[17]           -> u_intake1.bank_din_a[29]

The worst function path carries the frame position from the frame unit in
the middle of the band to an interpolator's difference registers, a
broadcast with a long wire and a subtraction in one cycle. The next are the
ring node's held address into the symbol side's read multiplexer, bounded by
the crossing's maximum delay of one symbol period, and the common-phase
broadcast into a derotator's phase adder, the first stage of the loop. In
shift mode the function paths of ``clk_sym`` give way to the 40 ns scan
clock, so the crossing's maximum delay leads. At ff the worst hold paths are
neighbours on a scan chain (a capture register's output into the next flop's
scan input, both under one leaf buffer) and a branch input whose budget
allows 0 ns of input delay against the early clock.

4 Figures
=========

The main figures are given in the following table, against run 10, the
whole sign-off before this work.

==========================================  =====================  =====================
Figure                                      Run 10                 Run 12
==========================================  =====================  =====================
Verdict                                     FAIL (rtl, drc,        FAIL (two stale
                                            record)                pending rows)
DRC markers                                 9 (npc.2)              0
Setup WNS at ss, func and shift             +0.860, +0.937 ns      +0.916, +1.010 ns
Hold WNS at ff, both modes                  +0.082 ns              +0.107 ns
SRAM offsets within 0.15 ns of +0.25 ns     7 of 8                 8 of 8
SRAM offsets within 0.075 ns                5 of 8                 8 of 8
Worst offset error                          0.150 ns               0.070 ns
Latest insertion delay at ss                3.050 ns               3.049 ns
Unscheduled skew at ss                      0.438 ns               0.452 ns
Hold buffers, share of cell area            0.31 %                 0.39 %
Static IR drop, VDD and VSS                 0.34 %, 0.36 %         0.34 %, 0.36 %
Utilization after routing                   46.4 %                 46.3 %
Die                                         2767.36 x 1846.88 um   2767.36 x 1846.88 um
Power at tt on the workload (estimate)      148.3 mW               148.7 mW
==========================================  =====================  =====================

The power figure is sign-off's total at tt on the workload run: 20.2 mW of
clock, 38.5 mW of sequential and 20.9 mW of combinational cells, and
69.1 mW of SRAM from the typical view's internal power, so it is an estimate.
Run 10's record gave 92 mW by mistake, which is the cells' internal and
switching power alone.

5 Not checked
=============

The lock comparison was not applicable in the clone, which has no locked
originals beside it. The RTL check rests 1,253 of 27,492 compare points on
20,000 random cycles rather than a proof, and the DRC deck does not check
density. Mutants were counted with the nine bench runs of that commit (27 of
30 and 15 of 20); the three runs that kill five more came after it.
