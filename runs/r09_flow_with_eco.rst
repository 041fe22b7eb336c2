.. ===========================================================================
.. r09_flow_with_eco.rst : committed flow at 16 points with the offset ECO
.. ===========================================================================

=========================================
Run 9: committed flow with the offset ECO
=========================================

1 Run
=====

``make gds views`` built the block from a clean build folder at 4 threads
(12 min 8 s), with the changes that run 8 decided: the offset count in the
route stage, the cell swap in the ECO stage, the clock check on its own
extraction and a leaf cluster span of 100 um. The clock check and the floorplan
check were run on the result, and then
``signoff run signoff/pdvc.toml --only timing,layout -j 4`` in its own output
folder.

A first pass with a balance aim of 0.08 ns and no slew margin in design repair
failed the clock check on the skew (``MISS skew 0.611 ns among 8790
unscheduled registers, limit 0.6 ns``), and its sign-off run passed clocks but
failed electrical on one pin:

.. code-block:: text

   fail slew/func/ss_100C_1v60: 1 pins over; worst u_intake3.bank_din_b[4]$_DFFE_PP_/D 1.04 ns (at most 1)

The balance aim became 0.04 ns, design repair got a slew margin of 10 %, and the
ECO stage repairs slew and load after timing. The figures below are from the
second pass.

2 Results
=========

The route stage found two SRAM offsets off their tolerance, and the ECO stage
swapped the eight SRAM pin cells, added 156 cells and rerouted 93 nets with no
violation. The figures are given in the following table.

=========================================  ==========================================
Figure                                     Value
=========================================  ==========================================
Setup WNS at ss, extracted, final          +0.921 ns
Hold WNS at ff, extracted, final           +0.135 ns
Router violations, antenna violations      0, 0
Standard-cell area, placed and final       652,568 um2 and 732,755 um2
Utilization, placed and final              44.68 % and 46.29 %
Latest insertion delay at ss               3.363 ns, limit 3.5 ns
Unscheduled skew at ss                     0.577 ns, limit 0.6 ns
SRAM offsets                               0.151 to 0.294 ns, plan 0.25 +- 0.15 ns
Hold cells of all stages                   763 cells, 3,687 um2, 0.50 %
Floorplan check                            65 passed, 0 failed
Clock check, this flow's extraction        passed
Static IR drop at ss, activity 0.1         8.3 mV VDD, 7.3 mV VSS (0.52 %)
=========================================  ==========================================

The sign-off run took 18 min 44 s. Placement, antenna, grid, macros,
electrical, parasitics, slack (45 of 45 items), corners, routing, constrained,
clocks, exceptions and sdc passed, with +1.041 ns of setup slack and +0.129 ns
of hold slack by sign-off's own figures. Two checks failed, as in run 8:

.. code-block:: text

   ERROR power        0 of 1 items passed, 482 s
           error run: the workload case=workload,cpe_kick=1288,lms_kick=2633 fails on the final
           netlist: BENCH FAIL: 14378 errors, after: MISMATCH cycle 4025: expected valid 1 pilot 0
           rel 160 q  462 i  566, seen valid 1 pilot 0 rel 176 q  463 i  565
   ERROR ir           0 of 1 items passed, 482 s
   SIGNOFF FAIL pdvc (not signed off): 13 passed; failed: power, ir; not run: lock, design, bench, ...

3 Notes
=======

The clock check was run again on sign-off's SPEF files of this layout. It
gave 3.279 ns of insertion delay and 0.523 ns of skew, but offsets 0.03 to
0.10 ns lower than this flow's extraction, and failed on one:

.. code-block:: text

   u_intake0.u_bank_a.u_sram/clk0: offset 0.051 ns, plan 0.25 +- 0.15 ns

The two extractions disagree by up to two thirds of the tolerance at an SRAM
clock pin. An ECO round on sign-off's SPEF files was not run, and the clock
check that ``make signoff`` runs fails on this layout.

The cell area grew by 12.3 % from placement, against the late growth setting
of 10 %, so the routed utilization is 46.3 %. It lies within the 1 point that
the floorplan check allows, and the setting was left as it is. The skew and
the insertion delay keep 23 ps and 137 ps to their limits. The power and the
drop were not obtained from sign-off, because the workload failed on the RTL
of the time (run 8). The figure above is this flow's own analysis of the
final layout with each SRAM at 7 mW.
