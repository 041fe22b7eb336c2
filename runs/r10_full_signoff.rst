.. ===========================================================================
.. r10_full_signoff.rst : whole sign-off of the 16-point layout
.. ===========================================================================

======================================
Run 10: whole sign-off at 16 points
======================================

1 Run
=====

``make signoff`` (8 threads) rebuilt commit ``2a55089`` from an empty build
folder to GDS in about 16 minutes and started the whole sign-off run. The
project's own checks were then run on the same layout: the clock check on the
sign-off parasitics, the scan shift through every chain and the floorplan
check. The verdict was SIGNOFF FAIL, with rtl, drc and record failed.

2 Results
=========

The sign-off lines below are from ``build/signoff/pdvc.log``.

.. code-block:: text

   PASS  bench        13 of 13 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  gatesim      18 of 18 items passed
   PASS  equiv        6 of 6 items passed
   PASS  crossings    9 of 9 items passed
   PASS  slack        45 of 45 items passed
   PASS  clocks       16 of 16 items passed
   PASS  electrical   19 of 19 items passed
   PASS  ir           2 of 2 items passed
   PASS  routing      6 of 6 items passed
   PASS  lvs          10 of 10 items passed
   FAIL  rtl          5 of 6 items passed
         fail registers: 78 of 9008 registers' next states differ from the RTL
   FAIL  drc          3 of 4 items passed
         fail rule/npc.2: 9 of 'npc.2 : min. npc spacing ...' at (2226.48, 959.06) ...
   PASS  goals        4 of 4 items passed
   ERROR record       0 of 1 items passed
         error run: runs/signoff.csv has no row for pdvc

The main figures are given in the following table.

==========================================  =================================
Figure                                      Value
==========================================  =================================
Setup WNS at ss, func and shift             +0.860 ns, +0.937 ns
Hold WNS, worst corner (ff), both modes     +0.082 ns
Static IR drop at tt, VDD and VSS           6.15 mV (0.34 %), 6.40 mV (0.36 %)
Power at tt on the workload (estimate)      92 mW, of which 56 mW SRAM
Latest insertion delay at ss                3.050 ns
Unscheduled skew at ss                      0.438 ns
SRAM offsets within 0.15 ns of +0.25 ns     7 of 8 (``u_intake0.u_bank_a`` +0.100 ns)
Hold buffers                                533 cells, 0.31 % of cell area
Scan shift, nine chains                     pass
Floorplan check                             65 passed, 0 failed
==========================================  =================================

3 Diagnosis and fix
===================

The 78 registers that the RTL check found different are the CORDIC's and the
estimator's turn-taking valid bits and the interpolators' newest-phase
registers, which synthesis rebuilds from the frame counter. The placed netlist
is proved equal to the RTL with free registers by the equivalence tool, so the
registers were listed as retimed with that reason, and ``signoff run --only
rtl`` on the same layout then passed (1,251 of 27,492 points on 20,000 random
cycles).

The one SRAM offset lands at the lower edge of its window on the sign-off
parasitics, while the flow's own extraction put it at +0.15 ns or more. The ECO
stage tunes the delay cells on its own extraction, and a round on the sign-off
parasitics is still to be written.

The nine npc.2 markers all lie where an o21ai_0 abuts an and2_0 or a nand2_1.
Keeping those cells apart by placement padding before each legalization, or
leaving the _0 cells out of synthesis, is the next fix. The record file needs
a whole run with ``--record``.
