.. ===========================================================================
.. clocking.rst : symbol clock tree, skew plan and hold budget
.. ===========================================================================

=========================
Pabna-DVC clock tree
=========================

1 Tree
======

The symbol clock ``clk_sym`` enters at the south-west corner and is carried
to the centre of the logic band by a trunk of ``sky130_fd_sc_hd__clkbuf_16``
buffers that ``flow/cts.tcl`` places by script. The trunk runs north from the
entry to the middle of the band and then east to its centre, where it ends in
a branch point. The branch point holds one tap buffer for each quadrant and
the eight clock gates (``u_intake<b>.u_icg`` and ``u_icg_derot<b>``), which
the script moves there from their placed positions. The tree builder then
clusters the leaves of each quadrant tap, of each gate output and of
``clk_ring`` under a skew bound.

The parts of the tree are listed in the following table.

=====================  ===============================  ===========================================
Part                   Cells                            Made by
=====================  ===============================  ===========================================
Trunk                  ``clk_trunk_<n>``, clkbuf_16     script, one buffer per span of at most
                                                        1.45 mm, on met3 and met4 with rule
                                                        ``clk_trunk``
Quadrant taps          ``clk_tap_<q>``, clkbuf_16       script, 20 um from the centre towards
                                                        each quadrant, also under ``clk_trunk``
Clock gates            8 sdlclkp_4                      moved to the branch point and clocked
                                                        by the trunk itself
Leaf trees             ``clkbuf_*`` of the tree         ``clock_tree_synthesis -clk_nets`` on the
                       builder                          four tap nets, the eight gate outputs
                                                        and ``clk_ring``, with
                                                        ``-sink_clustering_size 40 -max_skew 0.25``
Balance cells          ``skew_*``                       script, before a tap or a gate's clock pin
SRAM delay cells       ``skew_u_intake<b>_u_bank_*``    script, before an SRAM ``clk0`` pin
=====================  ===============================  ===========================================

The rule ``clk_trunk`` doubles the width and the spacing of met3 and met4.
Every trunk and tap net keeps it and is held to met3 and met4, and the route
stage applies the layer range again to every net that carries the rule.

The clock gates are placed on the trunk because a gate costs about 0.4 ns
at ss. Hung on a tap, the gated registers would arrive that much later than
the registers of the quadrant trees. On the trunk they arrive 0.3 to 0.8 ns
early (run C, section 6), and balance cells make up the rest.

``clk_ring`` has its own small tree from its pin, and the tree builder
balances it alone.

2 Trunk sizing
==============

The insertion delay limit is 3.5 ns at every sink at ss with the late derate,
offsets included (Pabna-DVC block specification, section 6). A
clkbuf_16 at ss has about 0.16 ns of intrinsic delay and adds about 1 ns for
each pF of load. With the max extraction rules a met3 wire has about
0.2 fF per um, so a span of 1.2 to 1.45 mm with its input pin is 0.25 to
0.3 pF, which gives 0.5 to 0.7 ns and a slew near 0.45 ns. The slew limit of
the constraints is 0.5 ns, so a span cannot be much longer, and the 2.4 mm
from the entry to the centre take two trunk buffers. The loads of the branch
point (four taps and eight gates) count as 0.3 mm of wire, so the second
buffer stands that far past the middle of the run and both spans carry about
the same load.

The stages of the latest path are given in the following table, from the
global-route estimate of run C (section 6) at ss.

===============================  ============  ==============
Stage                            Delay (ns)    Arrival (ns)
===============================  ============  ==============
Pin and its driver               0.09          0.09
``clk_trunk_0``, 1.36 mm         0.51          0.59
``clk_trunk_1``, 1.06 mm         0.76          1.36
Balance cell and quadrant tap    0.47 to 0.85  1.83 to 2.20
Leaf tree                        1.4 to 1.6    3.27 to 3.73
SRAM ``clk0`` with its offset    0.05          3.77
===============================  ============  ==============

The latest sink therefore arrives at 3.77 ns, which misses the 3.5 ns limit
by 0.27 ns. The plan of the specification puts the latest unscheduled
register at 2.8 ns, which assumes 0.4 to 0.5 ns for each millimetre of trunk.
The trunk here spends 1.27 ns on 2.4 mm before the branch point, and the
leaf trees of about 2,700 registers in each quadrant take five or six levels.
Section 6 lists the attempts made and what limits them.

3 Skew plan
===========

The plan is the table in ``flow/skew_plan.tcl``. Each row names a macro
master, its clock pin, its data pins and the offset with its tolerance. The
clock stage and the clock check find every instance of the master and take
as reference registers the flops that the data pins reach first. The table
of loop register offsets is empty, with its column headings, until a loop
register is named after placement.

The plan holds one row, given in the following table.

====================================  =========  ==========  ========  =========
Master                                Pin        Data pins   Offset    Tolerance
====================================  =========  ==========  ========  =========
sky130_sram_1kbyte_1rw1r_32x256_8     ``clk0``   ``dout0*``  +0.25 ns  0.15 ns
====================================  =========  ==========  ========  =========

In the RTL the capture registers ``rd_a_q`` and ``rd_b_q`` are clocked by the
branch's gate, while the SRAM pin is never gated, so the two cannot share a
leaf buffer. The script gives a bank a local buffer for both only where they
share a net. Otherwise the capture registers stay in the gated tree, and the
balance step aligns that tree 0.25 ns ahead of the latest tree mean. The SRAM
pin then needs at most one delay cell, and the latest arrival of the block
stays that of the trees. Each delay cell is timed again after it is placed,
and the last one is trimmed to the clock buffer or delay cell that comes
nearest.

The achieved offsets of run C, written by the clock check to
``reports/skew_offsets.rst``, are given in the following table. Lead is the
time by which the latest capture register is clocked before the SRAM pin.

====================================  ========  =========  ========  ========
SRAM ``clk0``                         Planned   Achieved   Lead ss   Lead ff
====================================  ========  =========  ========  ========
``u_intake0.u_bank_a.u_sram``         0.25      0.324      0.323     0.172
``u_intake0.u_bank_b.u_sram``         0.25      0.292      0.289     0.162
``u_intake1.u_bank_a.u_sram``         0.25      0.217      0.210     0.124
``u_intake1.u_bank_b.u_sram``         0.25      0.193      0.187     0.099
``u_intake2.u_bank_a.u_sram``         0.25      0.364      0.356     0.185
``u_intake2.u_bank_b.u_sram``         0.25      0.257      0.248     0.154
``u_intake3.u_bank_a.u_sram``         0.25      0.278      0.273     0.196
``u_intake3.u_bank_b.u_sram``         0.25      0.348      0.346     0.184
====================================  ========  =========  ========  ========

Every offset is within its tolerance and every capture register is clocked
before its SRAM at both corners. The worst lies 0.114 ns from plan, close to
the tolerance, because the shortest delay cell adds more than the remaining
error, and the offsets set at placement move by up to 0.1 ns once the routes
are known. The two banks of a branch share the balance cell of their gate,
while their SRAM pins sit at different points of the quadrant tree.

4 Hold budget
=============

Hold is repaired at both corners with a margin of 0.1 ns in the clock stage
and of 0.05 ns in the ECO stage, the ff corner (``ff_n40C_1v95`` with the min
extraction rules) being the binding one. Each stage lists the cells that its
repair added in ``cts/hold_buffers.txt`` and ``eco/hold_buffers.txt``, and the
clock check counts the area of those still in the layout. The budget is 8 %
of the standard-cell area, without fill, decap and taps.

In run C the clock stage added 406 hold buffers of 3,207 um2, 0.35 % of
920,990 um2. The ECO stage added 776 cells more, and the clock check counted
1,182 cells of 7,004 um2 in the final layout, 0.76 % of 925,401 um2.

5 Clock check
=============

``checks/clock_check.tcl`` reads ``final/final.odb`` with the functional
constraints at ss and ff. It takes sign-off's parasitics when
``PDVC_SPEF_SS`` and ``PDVC_SPEF_FF`` name them, and otherwise the estimate
of a global route of the final layout. It writes ``reports/clock_check.rpt``
and ``reports/skew_offsets.rst`` and exits 1 on any miss. A missing hold list
of the clock stage, an SRAM without reference registers or a sink without an
arrival stops it with an error.

The checks and their limits are listed in the following table.

==========================================  ===========================
Check                                       Limit
==========================================  ===========================
Latest arrival at any sink of ``clk_sym``   3.5 ns at ss
Spread of the unscheduled registers         0.6 ns at ss
Each planned offset                         plan within its tolerance
Latest reference register before the sink   at ss and at ff
Hold cells of the clock and ECO stages      under 8 % of cell area
==========================================  ===========================

The check is run from the repository root as follows.

.. code-block:: sh

   PDVC_BUILD=build/pdvc PDVC_SDC=flow/pdvc_func.sdc laypnr -exit checks/clock_check.tcl

It was seen to fail on a bad input. ``checks/skew_plan_impossible.tcl`` plans
+2.0 ns on every SRAM pin, and with ``PDVC_SKEW_PLAN`` pointing to it the
check reported eight offset misses, and nothing else, and exited 1 on the
layout of run D, which passes with the committed plan.

6 Runs and results
==================

The runs below were made in a scratch build folder. The netlist of runs C
and D was synthesized from the repository's RTL by ``tools/synth.tcl``
(71,301 cells, 12,587 registers) and taken through the flow's own floorplan
and placement stages, so their figures are those of the present design but
not yet of a committed build.

The runs are described in the following table.

=====  ==================================================================
Run    Clock stage
=====  ==================================================================
C      ``flow/cts.tcl`` as committed, then ``flow/route.tcl``,
       ``flow/gds.py``, the clock check, ``flow/eco.tcl`` and the clock
       check again
D      the same script with ``clk_trunk_0`` and ``clk_trunk_1`` made
       ``sky130_fd_sc_hd__clkinv_16``, then ``flow/route.tcl`` and the
       clock check
=====  ==================================================================

The results are given in the following table. Insertion delay and skew are
from the global-route estimate at ss, slack from this flow's extraction with
the max rules at ss and the min rules at ff.

======================================  ================  ================
Figure                                  Run C             Run D
======================================  ================  ================
Latest insertion delay                  3.774 ns (miss)   3.334 ns
Unscheduled skew                        0.453 ns          0.410 ns
Offsets within tolerance                8 of 8            8 of 8
Hold cells after the clock stage        0.35 %            0.36 %
Global-route gcells over the adjusted   315, by 4 tracks  435, by 5 tracks
capacity
Router violations, antenna violations   0, 0              0, 0
Signal wire length                      5.23 m            5.22 m
Setup WNS at ss after route             +0.146 ns         +0.084 ns
Hold WNS at ff after route              +0.009 ns         +0.007 ns
Hold WNS at ff after the ECO            +0.066 ns         not run
Clock check                             fails             passes
======================================  ================  ================

No gcell was over its full capacity in either run, and the over-capacity
figures are against the cuts that the route stage sets on each layer.

Three structures were tried with clkbuf_16 trunk buffers before the one
committed, on a trial netlist with a stand-in combiner. Taps at the
quadrants' centroids, fed from a buffer at the centre, gave 4.7 to 5.3 ns at
placement, because the centre buffer drove 0.8 pF. Taps split further into
groups of 300 to 700 registers gave 4.7 to 5.0 ns, because the tree builder
still stacked two-way levels under each tap. Taps at the centre with the
gates on the trunk gave 3.65 ns after routing on that netlist and 3.77 ns in
run C. For reference, the tree builder alone from the clock pin gave 3.64 ns
on the trial netlist at placement, before routing.

What limits run C is the trunk buffer itself. clkinv_16 has a fifth of the
intrinsic delay of clkbuf_16, and two of them in place of the two trunk
buffers bring the branch point from 1.36 to about 1.0 ns, which is run D.
The specification asks for clock buffers on the trunk, so the committed
script keeps clkbuf_16 and the insertion delay limit stays unmet.

Not yet run: a sign-off run on these layouts, the stages on a committed
build, the shift mode, and the clock check with sign-off's parasitics. The
ECO's first timing reads one extraction with the max rules at both corners,
so its hold figure before repair at ff is pessimistic.
