.. ===========================================================================
.. r02_first_placement.rst : first placement of the full design
.. ===========================================================================

=================================
Run 2: first placement
=================================

1 Run
=====

The floorplan and placement stages ran on the full netlist at 32 points
(74,539 cells from synthesis), 4 threads, func constraints, ideal clocks, on
the tree of commit ``3ebcc07`` with the layout scripts then uncommitted.

2 Results
=========

The figures below are from the stage reports.

=====================================  =======================================
Figure                                 Value
=====================================  =======================================
Die, core                              3018.52 x 2012.80 um, 2996.44 x 1991.04 um
Utilization after placement            44.5 % (46.0 % planned at the floorplan)
Setup WNS, TNS at ss                   -0.387 ns, -4.20 ns
Hold worst slack                       0.199 ns
Global-route congestion                no overflow at the end, 1.4 % of the
                                       die above 100 %
Static IR estimate at ss               12.5 mV VDD, 11.9 mV VSS (0.78 %)
Scan                                   8 chains of 1546 to 1547 flops, ring
                                       chain of 213, 528 ``scan_en`` buffers
Bank registers to SRAM pins            at most 30.9 um
Capture registers to ``dout0``         at most 85.3 um
Cells after placement                  110,790 (taps not counted)
=====================================  =======================================

3 Diagnosis
===========

Timing-driven placement added about 33,000 buffers, 20 % of the area,
because synthesis had met the clock with 0.02 ns to spare by its own estimate
and every long wire then needed repair. The worst paths were the
interpolator products (-0.39 ns) and the ring node's held address into the
register file's read data under its crossing bound (-0.24 ns). The placer
treats a guide region as a fence, so the unit guides shape only a first
pass and are removed, while the bank, capture, input and output registers
stay boxed through the timing-driven pass. Without that, some bank registers
ended 390 um from their pins.

4 Follow-up
===========

The design moved to 16 points (run 1), the transition limit was set (run 3),
and the estimate of the IR drop uses a uniform activity of 0.1, so it is only
a sizing check for the grid. The sign-off figure comes from the workload.
