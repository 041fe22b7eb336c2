.. ===========================================================================
.. r08_flow_at_16_points.rst : whole flow at 16 points and sign-off checks
.. ===========================================================================

=========================================
Run 8: whole flow at 16 points
=========================================

1 Run
=====

``make gds views`` built the block from a clean build folder at 4 threads,
with the fixes of run 7 and the SRAM pin choice of run 6. The layout was then
judged by the clock check, with this flow's extraction of the final layout,
and by ``signoff run signoff/pdvc.toml --only timing,layout`` at ``-j 4``
(16 min 7 s).

2 Results
=========

The route stage left +0.706 ns of setup slack at ss and +0.097 ns of hold slack
at ff, no router or antenna violation, and 45.88 % utilization. Sign-off gave
+0.793 ns and +0.096 ns. Parasitics and electrical, which failed in run 7,
passed, and three checks failed:

.. code-block:: text

   ERROR power        0 of 1 items passed
           error run: the workload case=workload,cpe_kick=1288,lms_kick=2633 fails on the final
           netlist: BENCH FAIL: 14378 errors, after: MISMATCH cycle 4025: expected valid 1 pilot 0
           rel 160 q  462 i  566, seen valid 1 pilot 0 rel 176 q  463 i  565
   ERROR ir           0 of 1 items passed
   FAIL  clocks       14 of 16 items passed
           fail slew/func/tt_025C_1v80: 153.29 ps (at most 150), u_intake1.wr_index[8]$_DFF_PP1_/CLK;
           24 of 9003 pins over

The RTL of the scratch copy, run alone in Verilator with the same workload,
gave the same 14,378 mismatches, from the same cycle and with the same values,
so the workload's failure lies between the RTL and the expected data, which
were being changed at the time, and not in the layout. The drop and the power
were therefore not obtained from sign-off.

The 24 clock pins over 150 ps at tt hang on two leaf nets of 600 and 700 um of
wire, whose buf_16 drivers already give 0.15 ns at their outputs. The clock
check with this flow's extraction found four SRAM offsets off their tolerance:

.. code-block:: text

   MISS u_intake0.u_bank_a.u_sram/clk0: offset 0.401 ns, plan 0.25 +- 0.15 ns
   MISS u_intake1.u_bank_a.u_sram/clk0: offset 0.413 ns, plan 0.25 +- 0.15 ns
   MISS u_intake3.u_bank_a.u_sram/clk0: offset 0.450 ns, plan 0.25 +- 0.15 ns
   MISS u_intake3.u_bank_b.u_sram/clk0: offset 0.421 ns, plan 0.25 +- 0.15 ns

The four sinks stand behind delay cells fed from the net above their leaf, and
came out 0.08 to 0.24 ns later extracted than on the global routes at the
clock stage. The clock check on the global-route estimate had passed the same
layout.

3 Decision
==========

The route stage counts the planned offsets off their tolerance on its
extraction, and the ECO stage then swaps each SRAM pin's cell for the master
that brings its offset nearest the plan, timed on the extracted wires. On the
same layout that ECO set the eight offsets to 0.233 to 0.299 ns, extracted
after rerouting, with 56 more hold cells. The clock check now extracts the
final layout itself when no SPEF file is given. The tree builder bounds the
span of a leaf cluster to 100 um as well as the sink slew.
