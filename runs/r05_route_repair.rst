.. ===========================================================================
.. r05_route_repair.rst : repair on global routes and growth at 16 points
.. ===========================================================================

===========================================
Run 5: route repair and growth at 16 points
===========================================

1 Run
=====

The 16-point netlist (57,956 cells, 9,003 registers, 575,914 um2 of standard
cells) was taken through the floorplan, place, clock and route stages in a
scratch copy at 4 threads, with the growth settings of the 32-point block
(placement 0.25, late 0.08) and the clock trunk of clkinv_16 pairs. The route
stage then repaired nothing after global routing.

2 Results
=========

The route stage's report showed the layout far off the clock once routed:

.. code-block:: text

   global route, ss: setup WNS -4.873 ns, TNS -979.044 ns, hold WNS 0.351 ns
   extracted (max rules), ss: setup WNS -4.247 ns, TNS -270.291 ns, hold WNS 0.323 ns

The clock stage had closed setup with 0.416 ns to spare on the placement
estimate. The worst path was the register read-back from the ring node's held
address into ``u_regs.rdata`` under its crossing bound (-4.25 ns), with slews
up to 1.2 ns on long nets, and the next were the combiner's weight updates
(-1.50 ns). Adding slew, setup and hold repair on the global routes to the
route stage gave the figures in the following table.

==============================  =====================  =====================
Figure                          Without route repair   With route repair
==============================  =====================  =====================
Setup WNS at ss, extracted      -4.247 ns              +0.676 ns
Setup TNS at ss, extracted      -270.3 ns              0
Hold WNS at ff, extracted       +0.064 ns              +0.097 ns
Router violations, antennas     0, 0                   0, 0
Standard-cell area, final       not taken              713,944 um2
Utilization, final              not taken              43.33 %
==============================  =====================  =====================

The cell area grew by 2.9 % in placement (632,920 um2 with scan twins to
651,247 um2) and by 9.6 % from placement to the routed layout (713,944 um2).

3 Decision
==========

The route stage repairs slew, setup and hold on the global routes before the
detailed route. The growth settings became 0.03 for placement and 0.10 for
the later stages. A second pass with them sized the die at 2761.38 by
1846.88 um, and the routed layout landed at 45.94 % utilization (651,654 um2
placed, 715,452 um2 routed), against the target of 46 %.
