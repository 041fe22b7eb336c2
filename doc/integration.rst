.. ===========================================================================
.. integration.rst : hand-off of the pdvc block to the modem top
.. ===========================================================================

=============================
Pabna-DVC integration notes
=============================

1 Block
=======

``pdvc`` is delivered to the modem top as a hard block of 2761.38 by
1846.88 um in sky130hd. It contains its own clock trees for ``clk_sym`` and
``clk_ring``, the eight SRAMs and a power grid whose met5 straps are its
supply pins. Signals and clocks are routed on met1 to met4 inside the block,
and met5 carries the grid over the whole die, so the top cannot route across
the block on any layer. Every figure below comes from run 9 in the runs
directory, made with ``INTERP_POINTS`` = 16.

2 Hand-off views
================

``make views`` writes the hand-off views into ``build/pdvc/views``, each from
the final layout (``build/pdvc/final/final.odb``). They are listed in the
following table.

======================  ============================================================
File                    Content
======================  ============================================================
``pdvc.gds``            layout with cells and SRAMs merged, pin shapes on the
                        drawing datatype as well as the pin datatype
``pdvc.lef``            abstract, every layer that the block uses blocked over the
                        die, signal pins on met2 and met3, ``VDD`` and ``VSS`` on
                        met5
``pdvc_ss.lib``         timing model at ss, 100 C, 1.60 V, max extraction rules
``pdvc_tt.lib``         timing model at tt, 25 C, 1.80 V, nominal extraction rules
``pdvc_ff.lib``         timing model at ff, -40 C, 1.95 V, min extraction rules
``pdvc_<corner>.spef``  parasitics of the final layout at each corner
``pdvc.v``              final netlist, physical cells included
``pdvc.sdc``            function-mode constraints as applied to the final layout
======================  ============================================================

Each timing model is written in a session that loads its own corner alone, so
that no model takes a clock-to-output or a latency from another corner. The
models are written from ``constraints.sdc`` in the same folder, which is the
function-mode constraints without ``set_driving_cell``, so that no arc holds
the delay of a driver that the top will time again with its own. The SRAM has
a typical view only, which every corner reads with the 10 % derate of the
constraints.

3 Pins
======

Signal pins stand on the die edge, each centred on a routing track. Pins on the
west and east edges are met3 rectangles of 1.6 by 0.3 um, and pins on the north
and south edges are met2 rectangles of 0.14 by 1.6 um. The pin centres are given
in the following table, in um from the die's south-west corner.

===================================  ======  =====  ==================================
Pins                                 Edge    Layer  Centres
===================================  ======  =====  ==================================
``rst_sym_n``                        west    met3   y 41.14
``clk_sym``                          west    met3   y 60.86
``br2_*``                            west    met3   y 117.30 to 530.74, 32 pins
``br3_*``                            west    met3   y 543.66 to 957.10, 32 pins
``br1_*``                            west    met3   y 970.02 to 1382.78, 32 pins
``br0_*``                            west    met3   y 1396.38 to 1809.14, 32 pins
``dec_*``                            east    met3   y 729.30 to 1117.58, 34 pins
``scan_in[8]``                       north   met2   x 1321.81
``ring_in_*``                        north   met2   x 1324.57 to 1366.43, 17 pins
``clk_ring``                         north   met2   x 1369.19
``rst_ring_n``                       north   met2   x 1371.95
``ring_out_*``                       north   met2   x 1374.71 to 1416.57, 17 pins
``scan_out[8]``                      north   met2   x 1419.33
``scan_in[7:0]``                     south   met2   x 47.61 to 226.55, 8 pins
``scan_out[7:0]``                    south   met2   x 60.03 to 239.43, 8 pins
``scan_en``                          south   met2   x 251.85
``test_mode``                        south   met2   x 264.73
===================================  ======  =====  ==================================

4 Supply
========

4.1 Connection points
---------------------

``VDD`` and ``VSS`` are the block's met5 straps, 4.8 um wide, running east to
west over the whole die at a pitch of 54.4 um for each net. The top's grid
joins both ends of every strap on the west and east die edges. The straps are
given in the following table.

=======  ========  ============================  ==================================
Net      Straps    Centre lines, y (um)          Feed points, x (um)
=======  ========  ============================  ==================================
``VDD``  33        51.68 to 1792.48              2.40 and 2758.98
``VSS``  34        24.48 to 1819.68              2.40 and 2758.98
=======  ========  ============================  ==================================

The same points are the sources of sign-off's drop analysis (the ``[power]``
table of the sign-off configuration), which make copies from the floorplan
stage's list ``build/pdvc/floorplan/power_sources.txt``.

4.2 Drop
--------

The block's own static drop, from these points to every cell, is at most 3 %
of the supply on each rail. Whatever the top's grid drops up to the feed
points comes on top of it. The figures are given in the following table.

=======  ============================  ===================
Rail     Drop in run 9                 Limit
=======  ============================  ===================
``VDD``  8.3 mV, 0.52 % of 1.60 V      3 %
``VSS``  7.3 mV, 0.46 % of 1.60 V      3 %
=======  ============================  ===================

These figures are the flow's own analysis of the final layout at ss, with a
uniform activity of 0.1 and each SRAM at 7 mW. Sign-off's drop check, which
runs the workload at the typical corner, could not run on the RTL of the time
(runs 8 and 9), so no sign-off figure of the drop exists yet. The worst point
lies at the SRAM ``u_intake3.u_bank_a``.

5 Clocks
========

5.1 Entry and latency
---------------------

``clk_sym`` enters on the west edge at y = 60.86 um and ``clk_ring`` on the
north edge at x = 1369.19 um. Inside the block, ``clk_sym`` runs on a trunk of
large clock inverters in pairs to the centre of the logic band and then through
four quadrant trees and eight clock gates (Pabna-DVC clock tree, section 1).
The insertion delay from each pin to the register clock pins, as written into
the timing models, is given in the following table.

============  ========  ======================  ======================
Clock         Corner    Latency, min to max     Skew
============  ========  ======================  ======================
``clk_sym``   ss        2.25 to 3.07 ns         0.82 ns
``clk_sym``   tt        1.24 to 1.73 ns         0.49 ns
``clk_sym``   ff        0.84 to 1.18 ns         0.34 ns
``clk_ring``  ss        0.75 to 0.85 ns         0.10 ns
``clk_ring``  tt        0.44 to 0.49 ns         0.05 ns
``clk_ring``  ff        0.31 to 0.34 ns         0.03 ns
============  ========  ======================  ======================

The latest sinks of ``clk_sym`` are the SRAM clock pins, which are clocked
0.25 ns after their capture registers by plan (section 7). The top balances
the block's clock pin against its own registers with the model's latency,
and should take the spread into its hold budget at ff.

5.2 Ports against the clock
---------------------------

The port budgets are those of the Pabna-DVC block specification, counted from
the mean clock arrival at the registers that the ports reach. The models
carry that arrival as clock tree delay, so the top times the ports against
its own clock at the block's pin with no further latency.

6 Timing model use
==================

The models are meant for the top's timing at the matching corner, with the
top's own drivers and loads on the block's ports. The following points hold.

* The crossings between ``clk_sym`` and ``clk_ring`` are internal to the block
  and are not in the models, which hold port arcs and checks only.
* The model writer leaves out exceptions given with ``-through`` or ``-to``.
  The bounds of one symbol period on ``rst_sym_n`` and ``rst_ring_n`` are such
  exceptions, so the top keeps its own bound on the two reset pins.
* ``scan_en`` and ``test_mode`` are held at 0 by the function-mode
  constraints, so the models describe function mode alone. Shift mode is
  closed inside the block by its own constraints.
* The models carry no noise or power data. The power figure is to come from
  the block's sign-off run on the workload, which has not been obtained yet
  (section 4.2).
* The abstract blocks li1 to met5 over the whole die, so the top places no
  cell and routes no wire over the block.

7 Skew plan
===========

The skew plan of the Pabna-DVC block specification, section 6, schedules the
SRAM clock pins 0.25 ns after their capture registers, within 0.15 ns. The
offsets achieved in run 9 at ss, with the flow's own extraction of the final
layout, are given in the following table. Lead is the time by which the
latest capture register is clocked before the SRAM pin, at ss and at ff.

====================================  ========  =========  ========  ========
SRAM ``clk0``                         Planned   Achieved   Lead ss   Lead ff
====================================  ========  =========  ========  ========
``u_intake0.u_bank_a.u_sram``         0.25      0.151      0.147     0.085
``u_intake0.u_bank_b.u_sram``         0.25      0.254      0.250     0.133
``u_intake1.u_bank_a.u_sram``         0.25      0.205      0.201     0.094
``u_intake1.u_bank_b.u_sram``         0.25      0.206      0.200     0.102
``u_intake2.u_bank_a.u_sram``         0.25      0.294      0.292     0.121
``u_intake2.u_bank_b.u_sram``         0.25      0.201      0.199     0.088
``u_intake3.u_bank_a.u_sram``         0.25      0.248      0.245     0.121
``u_intake3.u_bank_b.u_sram``         0.25      0.240      0.232     0.109
====================================  ========  =========  ========  ========

With the parasitics of sign-off's extraction the offsets came out 0.03 to
0.10 ns lower, and ``u_intake0.u_bank_a`` missed its tolerance at 0.051 ns, so
the skew plan is not yet met by sign-off's figures. No loop register has an
offset in the plan yet.
