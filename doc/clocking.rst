.. ===========================================================================
.. clocking.rst : symbol clock tree, skew plan and hold budget
.. ===========================================================================

=========================
Pabna-DVC clock tree
=========================

1 Tree
======

The symbol clock ``clk_sym`` enters at the south-west corner and is carried
to the centre of the logic band by a trunk of large clock inverters
(``sky130_fd_sc_hd__clkinv_16``) in pairs, which ``flow/cts.tcl`` places by
script. The trunk runs north from the entry to the middle of the band and then
east to its centre, where it ends in a branch point. The branch point holds
one tap buffer for each quadrant's ungated registers, one gate tap for each
quadrant's unit clock gates, and the eight branch clock gates
(``u_intake<b>.u_icg`` and ``u_icg_derot<b>``), which the script moves there
from their placed positions. The tree builder then clusters the leaves of each
tap, of each branch gate's output and of ``clk_ring`` under a skew bound.

The 333 unit clock gates of release 2.0 (Pabna-DVC block specification,
section 2.10) each drive 1 to 36 flops. Placement spreads a gate's flops
along their data, so the script first draws every flop that lies more than
20 um from its gate's flops' centre in to that radius, and places the gate
at the centre. Each gate drives its flops through one clock buffer beside
them (``clk_unit_<n>``), a clkbuf_16 above 16 flops, a clkbuf_8 for 4 to 16
and a clkbuf_4 below 4. A gate alone drove 34 gathered flops with 0.6 ns of
slew at ss. In release 2.0 a gate with fewer than four flops drove them
directly, and one such flop
(``u_pilot_est.u_cordic.g_stage[7].g_vector.y_q[19]``) was the earliest
register outside the intakes, at 2.618 ns (run 19). The gates of each
quadrant hang on that quadrant's gate tap, whose tree ends at the gates, and
the gated flops are balanced with the rest through their gate tap's tree
(section 3). The tree builder is told to ignore the time behind the gates
(``-no_insertion_delay``). Counting it, the builder made each gate tap's
tree wait for its slowest gate, and the gate taps' trees came out up to
0.8 ns apart.

The trunk always holds an even number of inverters, so the branch point, and
every tap and gate on it, sees the clock in its own polarity. The script
traces the trunk back from the branch point to the clock pin and stops with
an error if it counts an odd number of inversions.

The parts of the tree are listed in the following table.

=====================  ===============================  ===========================================
Part                   Cells                            Made by
=====================  ===============================  ===========================================
Trunk                  ``clk_trunk_<n>``, clkinv_16,    script, one inverter per span of at most
                       an even number                   1.45 mm, on met3 and met4 with rule
                                                        ``clk_trunk``
Quadrant taps          ``clk_tap_<q>``, clkbuf_16       script, 20 um from the centre towards
                                                        each quadrant, also under ``clk_trunk``
Branch clock gates     8 sdlclkp_4                      moved to the branch point and clocked
                                                        by the trunk itself
Gate taps              ``clk_tap_gates_<q>``,           script, 60 um east or west and 20 um
                       clkbuf_16                        north or south of the centre
Unit clock gates       333 sdlclkp_2 and sdlclkp_4      script, at the centre of their flops,
                                                        which it draws to within 20 um
Unit gate buffers      ``clk_unit_<n>``, clkbuf_4,      script, beside the flops of each unit
                       clkbuf_8 and clkbuf_16           gate
Leaf trees             ``clkbuf_*`` of the tree         ``clock_tree_synthesis -clk_nets`` on the
                       builder                          eight tap nets, the eight branch gate
                                                        outputs and ``clk_ring``, with sink
                                                        clusters of 40 sinks and 100 um, a skew
                                                        bound of 0.25 ns, a sink slew bound of
                                                        0.25 ns and ``-no_insertion_delay``
Rebuilt leaf trees     ``clkbuf_*`` of the tree         the same on one late tree alone, with sink
                       builder                          clusters of 20 sinks and 60 um
Balance cells          ``skew_*``                       script, before a tap or a gate's clock pin
SRAM clock cells       ``skew_u_intake<b>_u_bank_*``    script, between an SRAM ``clk0`` pin and
                                                        its leaf net or the net above it
=====================  ===============================  ===========================================

The output net of each trunk and tap cell is named after the cell with
``_out`` added. The rule ``clk_trunk`` doubles the width and the spacing of met3
and met4, and every clock net is routed on met3 and met4. The sink slew bound
holds the register clock pins at ss to about 0.2 ns, which keeps them under the
150 ps that sign-off allows at tt, where slews are about 0.63 of those at ss.

The branch clock gates are placed on the trunk because a gate costs about
0.4 ns at ss. Hung on a tap, the gated registers would arrive that much later
than the registers of the quadrant trees. On the trunk they arrive early, and
balance cells make up the rest. A unit gate and its buffer cost about 0.7 ns
at ss; their gate taps' trees reach the gates in two or three levels, where
the trees of the ungated taps take four or five to reach their flops, and
balance cells make up the rest there too.

``clk_ring`` has its own small tree from its pin, and the tree builder
balances it alone.

The tree builder does not give every tree of a placement the same depth. On
release 2.1's placement it gave the north-west, north-east and south-west
quadrant trees means 0.26 to 0.52 ns above the median of the 16 trees of the
taps and branch gates, with weak inverters (inv_1, clkinvlp_4, inv_2) on
their upper levels, and ``u_intake1``'s gated tree 0.17 ns above it. Every
tree is balanced up to the latest one (section 3), so a late tree delays
every register of the block. The script therefore builds again, alone, each tree whose mean at ss
lies more than 0.10 ns above the median, with the smaller sink clusters, and
keeps the earlier of the two builds. The rebuilt trees of run 20 are given in
the following table, as means at ss on the global-route estimate, against a
median of 3.295 ns.

==============================  ===========  ===========
Tree                            First (ns)   Kept (ns)
==============================  ===========  ===========
``clk_tap_ne``                  3.748        3.312
``clk_tap_nw``                  3.818        3.204
``clk_tap_sw``                  3.558        3.022
``u_intake1.u_icg``, gated      3.463        3.018
==============================  ===========  ===========

The cause was found on a development placement of release 2.3 (run 27). The 17 leaf nets go
to the tree builder in one call, and a tree built in that call can drive the
1.0 to 1.2 mm from its tap or gate to its first cluster with a
``clkbuf_16``, ``buf_8`` or ``bufinv_16`` (0.39 to 0.55 ns), or put weak
inverters on its second level, where the trees that come out in line drive
that wire with one ``inv_8`` to ``inv_16`` (0.18 to 0.24 ns). The same tree
built alone gets the inverter. On release 2.3's placement the first build
gave ``u_intake0``'s gated tree 3.562 ns and ``u_intake1``'s 3.395 ns against a
median of 3.246 ns, both with a ``clkbuf_16`` on that wire, and the same trees
alone gave 3.049 and 3.055 ns. Some tree always came out late in a call of
several nets (4, 8 or 16 others), whatever the thread count, the data-path
timing or the balance setting of the builder, and the quadrant trees stayed
irregular even alone (``clk_tap_nw`` 3.395 ns alone against 3.121 ns in the
first build).

Building every leaf net alone brought the range of tree means after the
rebuilds from 2.937 to 3.350 ns down to 2.826 to 3.289 ns on that placement,
and the balanced means from 3.277 to 3.441 ns to 3.207 to 3.380 ns, with 306
hold buffers in place of 337. It moved every gated tree earlier, though, so
``u_intake3.u_bank_b``'s SRAM pin came 0.024 ns after its capture registers
against the planned 0.25 ns, since one delay cell did not give it enough, and
the stage kept its joint build. The per-net build needs a second delay cell
or the net above for that pin first, and the fallback of the rebuild, which
builds again with the first clusters and does not give the first tree back,
should keep the first tree instead. Both stay open.

2 Trunk sizing
==============

The insertion delay limit is 3.5 ns at every sink at ss with the late derate,
offsets included (Pabna-DVC block specification, section 6). With the max
extraction rules a met3 wire has about 0.2 fF per um, so a span of 1.2 to
1.45 mm with its input pin is 0.25 to 0.3 pF. The slew limit of the
constraints is 0.5 ns on the trunk, so a span cannot be much longer, and the
2.2 to 2.4 mm from the entry to the centre take two stages. The loads of the
branch point (four taps and eight gates) count as 0.3 mm of wire, so the
second stage stands that far past the middle of the run and both spans carry
about the same load.

A clkbuf_16 is two inverting stages in one cell and has about five times the
intrinsic delay of a clkinv_16. Two clkbuf_16 brought the branch point to
1.36 ns at 32 points (run C, section 6), and the clock missed the limit at
3.77 ns. A pair of clkinv_16 drives the same spans and brings the branch point
to 0.83 ns. The stages of the latest path in run 9 are given in the following
table, at ss with the late derate and this flow's extraction of the final
layout.

===============================  ============  ==============
Stage                            Delay (ns)    Arrival (ns)
===============================  ============  ==============
Pin and its driver               0.19          0.19
``clk_trunk_0``, clkinv_16       0.30          0.48
``clk_trunk_1``, clkinv_16       0.35          0.83
Two balance cells, clkbuf_2      0.56          1.39
Quadrant tap ``clk_tap_ne``      0.44          1.83
Leaf tree, four levels           1.53          3.36
===============================  ============  ==============

The latest sink (``u_combiner.share_q[0][0]``) therefore arrives at 3.36 ns,
0.14 ns inside the limit.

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

Release 1.1 added one loop-register row in its ECO's own plan: the weight
registers were clocked 0.3 ns late against the error registers, because its
ECO kept release 1.0's weight and error registers where they were and the
settle's priority multiplexer had made the LMS step +0.013 ns short of
closing without it. Release 2.0 was placed anew from RTL, the LMS step closed
with +1.213 ns at ss (run 19), and no path needed a loop offset. Release 2.1
keeps release 2.0's RTL, so the plan holds the SRAM row alone. Only the SRAM
``clk0`` pins are planned, and every register, the capture registers
included, is an unscheduled sink.

The flow aims every offset within 0.075 ns of plan, half the tolerance, so
that the repairs and routing that follow cannot push one out. The aim is
``skew_plan_aim`` in the same file.

The trees of the quadrant taps, the gate taps and the branch gates are built
apart, so their mean arrivals differ. The balance step adds delay cells
before each tree's root until the mean of its registers at ss comes within
0.04 ns of the latest tree mean (``balance_aim``). A first cell that
overshoots is kept for the final trim, which tries the smaller masters of the
same footprint on it. A tree may then end up to 0.08 ns after the latest mean
(``balance_late``) where that comes nearer than leaving it short. In run 20
the tree means after balance lay between 3.265 and 3.418 ns on the
global-route estimate.

In the RTL the capture registers ``rd_a_q`` and ``rd_b_q`` are clocked by the
branch's gate, while the SRAM pin is never gated, so the two cannot share a
leaf buffer. The script gives a bank a local buffer for both only where they
share a net. Otherwise the capture registers stay in their leaf clusters of
the gated tree, which is balanced to the latest tree mean as every other
tree is, and they are never moved.

Each SRAM pin then needs about 0.25 ns over its capture registers, and takes
it from a sink cell of its own. The shortest delay cell adds 0.3 ns or more
at ss, which is the whole width of the tolerance window, so a cell alone
cannot set an offset. Each SRAM pin is therefore tried on its leaf net and on
the nearest net above the leaf with the same polarity, both bare and behind
one cell of each of ten sink masters (clkbuf_1, clkbuf_2, clkbuf_4 and
clkbuf_8, and clkdlybuf4s15, clkdlybuf4s18 and clkdlybuf4s25 at drives 1 and
2). The trials stop at the first choice within half the aim, and the choice
nearest the plan is kept. A leaf buffer that is left without loads is
removed.

Release 2.0 balanced the four intake trees 0.25 ns ahead of the latest tree
mean instead, so that the SRAM pins needed no cells of their own in most
banks. That lead spent 0.25 ns of the 0.6 ns skew limit on the capture
registers alone. Where every SRAM-pin choice still fell short of the plan by
more than the aim, release 2.0's clock stage moved the bank's capture
registers from their leaf buffers to a clkbuf_16 of their own, fed from the
gated tree two or more stages higher. In run 11 this was done for
``u_intake1.u_bank_a`` and ``u_intake1.u_bank_b``, whose best choices had
been 0.097 and 0.120 ns, and release 2.0 did it again for ``u_intake1``
(below). Release 2.1's clock stage holds no such move.

The arrivals of the balance and the offsets are read on a global route of the
design, which can differ from the extracted layout by 0.1 ns or more at a pin
behind a delay cell (runs 6 and 8). The route stage therefore counts the
offsets outside the aim on an extraction of the routed layout made as
sign-off makes it (Pabna-DVC flow, section 1), and where there is one the ECO
stage swaps each SRAM pin's cell for the master that brings its offset
nearest the plan, or adds a cell where that comes nearer, timed on the
extracted wires, which a swap leaves in place. The changed cells are then
legalized and their nets routed again.

Until run 10 the route and ECO stages timed the offsets on the router's own
extraction, which read them 0.03 to 0.06 ns higher than sign-off. On the run
10 layout ``u_intake0.u_bank_a`` was 0.143 ns there and 0.100 ns at sign-off,
at the edge of its window, so the ECO saw nothing to mend. The extraction
made as sign-off's gives sign-off's offsets to the picosecond on the same
layout, as the following table shows (ns at ss).

==============================  ==========  ==========  ==============
SRAM ``clk0``                   Sign-off    Router      As sign-off's
==============================  ==========  ==========  ==============
``u_intake0.u_bank_a.u_sram``   0.100       0.143       0.100
``u_intake0.u_bank_b.u_sram``   0.219       0.250       0.219
``u_intake1.u_bank_a.u_sram``   0.208       0.254       0.208
``u_intake1.u_bank_b.u_sram``   0.166       0.201       0.166
``u_intake2.u_bank_a.u_sram``   0.142       0.203       0.142
``u_intake2.u_bank_b.u_sram``   0.211       0.259       0.211
``u_intake3.u_bank_a.u_sram``   0.282       0.338       0.282
``u_intake3.u_bank_b.u_sram``   0.296       0.358       0.296
==============================  ==========  ==========  ==============

The achieved offsets, written by the clock check with
sign-off's parasitics to ``reports/skew_plan.rst`` and to the hand-off views,
are given in the following table. Lead is the time by which the latest
capture register is clocked before the SRAM pin.

==============================  ========  =========  ========  ========
SRAM ``clk0``                   Planned   Achieved   Lead ss   Lead ff
==============================  ========  =========  ========  ========
``u_intake0.u_bank_a.u_sram``   0.25      0.268      0.265     0.159
``u_intake0.u_bank_b.u_sram``   0.25      0.217      0.209     0.114
``u_intake1.u_bank_a.u_sram``   0.25      0.300      0.298     0.136
``u_intake1.u_bank_b.u_sram``   0.25      0.251      0.248     0.153
``u_intake2.u_bank_a.u_sram``   0.25      0.180      0.172     0.079
``u_intake2.u_bank_b.u_sram``   0.25      0.240      0.237     0.105
``u_intake3.u_bank_a.u_sram``   0.25      0.297      0.293     0.143
``u_intake3.u_bank_b.u_sram``   0.25      0.291      0.288     0.134
==============================  ========  =========  ========  ========

These are the figures of run 12, the whole sign-off of commit ``11cefe9``
from an empty build folder. They equal those of the flow's own extraction in
run 11 to the picosecond, and the release run (run 13) gave them again. Every offset is within the aim, the
worst 0.070 ns from plan (``u_intake2.u_bank_a``, on the slowest sink cell of
the list), and every capture register is clocked before its SRAM at both
corners, by 0.079 ns or more at ff.

The common-phase and LMS loops and the integrator close with no planned
offset. Their worst setup slack at ss in run 13 is given in the following
table, read at every register of the derotators and the combiner, which hold
both loops, and apart at the registers that close them.

=====================================  =========  ========
Registers                              Count      Slack
=====================================  =========  ========
Derotators (both loops)                980        1.035 ns
Combiner (both loops)                  997        1.179 ns
Loop integrator and filter output      36         1.812 ns
LMS weights                            64         1.207 ns
=====================================  =========  ========

The insertion delay of each clock from its pin to its earliest, mean and
latest sink, SRAM clock pins included, is given in the following table for
run 13, with the driving cell of the block's constraints at the pin. The
modem clock generator balances against it.

========  ======  =====  ========  ========  ========
Clock     Corner  Sinks  Earliest  Mean      Latest
========  ======  =====  ========  ========  ========
clk_sym   ss      8780   2.466     2.781     3.049
clk_sym   tt      8780   1.396     1.611     1.751
clk_sym   ff      8780   0.944     1.106     1.190
clk_ring  ss      213    0.975     0.982     0.987
clk_ring  tt      213    0.569     0.573     0.576
clk_ring  ff      213    0.400     0.404     0.406
========  ======  =====  ========  ========  ========

The loop table comes from the clock check of commit ``2246e36`` run on the
layout and sign-off parasitics of run 13, and the rest from run 13 itself.

The offsets of release 1.1, from the clock check on run 18's sign-off
parasitics of the ECO layout, are listed in the following table. The patch's
wires and the new leaf buffers put the branch above ``u_intake1``'s banks
0.04 to 0.1 ns later; the ECO stage trimmed bank a's delay cell in its place
(``clkdlybuf4s25_1`` to ``clkdlybuf4s18_1``), and bank b, which has no delay
cell, stayed within the aim at +0.323 ns. The 64 weight registers, planned
at +0.30 ns against the error registers, came out at +0.226 to +0.364 ns,
all within the aim. Insertion delay rose from 3.049 to 3.326 ns, at a
weight register, and the unscheduled skew from 0.452 to 0.561 ns.

========================  =======  ========  =======  =======
Sink                      Planned  Achieved  Lead ss  Lead ff
========================  =======  ========  =======  =======
``u_intake0.u_bank_a``    0.25     0.268     0.265    0.159
``u_intake0.u_bank_b``    0.25     0.217     0.209    0.114
``u_intake1.u_bank_a``    0.25     0.222     0.220    0.109
``u_intake1.u_bank_b``    0.25     0.323     0.321    0.170
``u_intake2.u_bank_a``    0.25     0.180     0.172    0.079
``u_intake2.u_bank_b``    0.25     0.240     0.237    0.105
``u_intake3.u_bank_a``    0.25     0.299     0.296    0.144
``u_intake3.u_bank_b``    0.25     0.292     0.289    0.135
========================  =======  ========  =======  =======

The offsets of release 2.0, from the clock check on run 19's sign-off
parasitics of the release build, are listed in the following table, with
the loops' slack and the insertion delay. ``u_intake1``'s gated tree came out
0.34 ns later than that of ``u_intake3``, its mirror image, and 0.15 ns later
than the plan wanted for its banks, so release 2.0's clock stage moved that
branch's capture registers to a buffer of their own fed from higher in the
tree. They were the block's earliest registers, at 2.523 ns, and set the
unscheduled skew at 0.600 ns, the limit, with every other register between
2.7 and 3.13 ns. Sign-off's own skew figure is 0.570 ns.

========================  =======  ========  =======  =======
Sink                      Planned  Achieved  Lead ss  Lead ff
========================  =======  ========  =======  =======
``u_intake0.u_bank_a``    0.25     0.216     0.205    0.091
``u_intake0.u_bank_b``    0.25     0.315     0.306    0.142
``u_intake1.u_bank_a``    0.25     0.293     0.291    0.143
``u_intake1.u_bank_b``    0.25     0.284     0.281    0.138
``u_intake2.u_bank_a``    0.25     0.199     0.195    0.115
``u_intake2.u_bank_b``    0.25     0.203     0.199    0.127
``u_intake3.u_bank_a``    0.25     0.288     0.287    0.081
``u_intake3.u_bank_b``    0.25     0.289     0.281    0.109
========================  =======  ========  =======  =======

=====================================  =========  ========
Registers (release 2.0)                Count      Slack
=====================================  =========  ========
Derotators (both loops)                980        0.983 ns
Combiner (both loops)                  1095       0.728 ns
Loop integrator and filter output      36         1.696 ns
LMS weights                            64         1.213 ns
=====================================  =========  ========

========  ======  =====  ========  ========  ========
Clock     Corner  Sinks  Earliest  Mean      Latest
========  ======  =====  ========  ========  ========
clk_sym   ss      8910   2.523     2.968     3.160
clk_sym   tt      8910   1.425     1.691     1.797
clk_sym   ff      8910   0.955     1.149     1.224
clk_ring  ss      213    0.982     0.989     0.996
clk_ring  tt      213    0.562     0.567     0.572
clk_ring  ff      213    0.391     0.395     0.399
========  ======  =====  ========  ========  ========

The offsets of release 2.1, from the clock check on run 20's sign-off
parasitics of the release build, are listed in the following table, with the
loops' slack and the insertion delay. Every SRAM pin takes its offset from a
cell of its own on its leaf net, trimmed by the ECO stage, and the capture
registers stay in their trees. The latest sink is an SRAM pin, which arrives
after its capture registers by plan.

========================  =======  ========  =======  =======
Sink                      Planned  Achieved  Lead ss  Lead ff
========================  =======  ========  =======  =======
``u_intake0.u_bank_a``    0.25     0.274     0.264    0.125
``u_intake0.u_bank_b``    0.25     0.278     0.271    0.120
``u_intake1.u_bank_a``    0.25     0.260     0.252    0.145
``u_intake1.u_bank_b``    0.25     0.260     0.248    0.144
``u_intake2.u_bank_a``    0.25     0.193     0.191    0.096
``u_intake2.u_bank_b``    0.25     0.309     0.306    0.141
``u_intake3.u_bank_a``    0.25     0.247     0.246    0.134
``u_intake3.u_bank_b``    0.25     0.203     0.198    0.110
========================  =======  ========  =======  =======

=====================================  =========  ========
Registers (release 2.1)                Count      Slack
=====================================  =========  ========
Derotators (both loops)                980        1.057 ns
Combiner (both loops)                  1095       0.724 ns
Loop integrator and filter output      36         1.578 ns
LMS weights                            64         1.257 ns
=====================================  =========  ========

========  ======  =====  ========  ========  ========
Clock     Corner  Sinks  Earliest  Mean      Latest
========  ======  =====  ========  ========  ========
clk_sym   ss      8910   2.708     2.927     3.220
clk_sym   tt      8910   1.548     1.660     1.830
clk_sym   ff      8910   1.041     1.124     1.247
clk_ring  ss      213    0.991     0.997     1.007
clk_ring  tt      213    0.570     0.574     0.581
clk_ring  ff      213    0.397     0.400     0.405
========  ======  =====  ========  ========  ========

4 Hold budget
=============

Hold is repaired at both corners, the ff corner (``ff_n40C_1v95`` with the min
extraction rules) being the binding one. The clock stage repairs with a margin
of 0.1 ns on the placement estimate, the route stage with 0.05 ns on the global
routes, and the ECO stage, where it runs, with 0.05 ns on the extracted layout.
Each stage lists the cells that its repair added in ``cts/hold_buffers.txt``,
``route/hold_buffers.txt`` and ``eco/hold_buffers.txt``, and the clock check
counts the area of those still in the layout. The budget is 8 % of the
standard-cell area, without fill, decap and taps.

In run 9 the clock stage added 340 cells, the route stage 267 and the ECO stage
156 (the ECO's list holds every cell that it added, setup and slew repair
included). The clock check counted 763 cells of 3,687 um2 in the final
layout, 0.50 % of 732,420 um2. In release 2.0 (run 19) the clock stage added
251 cells, the route stage 232 and the ECO stage 114, and the clock check
counted 597 cells of 2,809 um2 in the final layout, 0.38 % of 743,184 um2.
In release 2.1 (run 20) the clock stage added 306 cells, and the clock check
counted 686 cells of 3,462 um2 in the final layout, 0.46 % of 758,246 um2.

5 Clock check
=============

``checks/clock_check.tcl`` reads ``final/final.odb`` with the functional
constraints at ss, tt and ff. It takes the parasitics of a sign-off run when
``PDVC_SPEF_SS``, ``PDVC_SPEF_TT`` and ``PDVC_SPEF_FF`` name them, and
otherwise extracts the final layout as sign-off does. It writes
``reports/clock_check.rpt``, ``reports/skew_offsets.rst`` and the skew plan
with achieved offsets, loop slack and insertion delay by clock and corner
(``reports/skew_plan.rst``, also copied to ``views/``), and exits 1 on any
miss. A missing hold list of the clock stage, an SRAM without reference
registers, a sink without an arrival or a loop without a timed path stops it
with an error. The summary names the earliest and the latest unscheduled
register along with the skew.

The checks and their limits are listed in the following table.

==========================================  ===========================
Check                                       Limit
==========================================  ===========================
Latest arrival at any sink of ``clk_sym``   3.5 ns at ss
Spread of the unscheduled registers         0.6 ns at ss, the
                                            specification's limit, and
                                            0.50 ns, release 2.1's goal
Each planned offset                         plan within its tolerance,
                                            and within the aim
Latest reference register before the sink   at ss and at ff
Hold cells of the clock, route and ECO      under 8 % of cell area
stages
==========================================  ===========================

Release 2.1 keeps 0.1 ns of the skew limit for a later change on the metal
layers that clocks a spare flop from the nearest leaf buffer (Pabna-DVC
integration notes, section 15). A spread between the goal and the limit
gives a ``MISS`` line of its own, which names the goal, and fails the check
as any miss does. The sign-off configuration holds sign-off's own skew
figure (``clock_skew_ns``) to the same 0.50 ns.

``make clock-check`` runs it on its own extraction, and
``make clock-check-signoff``, one of the steps of ``make signoff``, on the
parasitics of the sign-off run in ``build/signoff/pdvc``. The first can be
run alone as follows.

.. code-block:: sh

   make clock-check

It was seen to fail on a bad input. ``checks/skew_plan_impossible.tcl`` plans
+2.0 ns on every SRAM pin, and with ``PDVC_SKEW_PLAN`` pointing to it the
check reported eight offset misses, and nothing else, and exited 1 on the
layout of run D, which passes with the committed plan. On the layout of run 9
it reported eight offset misses, from 0.151 to 0.294 ns against +2.0 ns, and
exited 1, and on the layout of run 11 eight misses from 0.180 to 0.300 ns. The
aim was seen to fail on the layout of run 11 with the same plan moved to
+0.33 ns within 0.15 ns, which every offset meets: the check reported the four
offsets below 0.255 ns (0.180 to 0.251 ns) as outside the aim, and nothing
else, and exited 1.

The skew goal was seen to fail on release 2.0's final layout (run 19), read
with that run's sign-off parasitics. The check printed ``MISS skew 0.600 ns
among 8902 unscheduled registers, over the release's goal of 0.50 ns``, named
``u_intake1.rd_a_q[14]`` (2.523 ns) and ``u_intake0.wr_index[1]`` (3.123 ns)
as the earliest and latest registers, and exited 1.

6 Runs and results
==================

Runs C and D were made at 32 points in a scratch build folder, on a netlist
synthesized from the repository's RTL by ``tools/synth.tcl`` (71,301 cells,
12,587 registers) and taken through the flow's own floorplan and placement
stages. Runs 9 and 12 are the flow of ``make gds`` at 16 points (run records
in the runs directory). The runs are described in the following table.

=====  ==================================================================
Run    Clock stage
=====  ==================================================================
C      a trunk of two clkbuf_16, then ``flow/route.tcl``,
       ``flow/gds.py``, the clock check, ``flow/eco.tcl`` and the clock
       check again
D      the same with the two trunk buffers made clkinv_16, then
       ``flow/route.tcl`` and the clock check
9      ``flow/cts.tcl`` of that time, with the whole flow to the hand-off
       views, the clock check and sign-off's timing and layout checks
12     ``flow/cts.tcl`` of that time, with the earlier capture buffers,
       the extraction made as sign-off's and the ECO that centres the
       offsets, then the whole sign-off
20     ``flow/cts.tcl`` of release 2.1, on the placement with the spare
       cells, at 8 threads, with the flow to the final layout and the
       clock check on the flow's own extraction
=====  ==================================================================

The results are given in the following table. In runs C and D, insertion
delay and skew are from the global-route estimate at ss, in run 9 from the
router's extraction and in run 12 from sign-off's. Slack is from the router's
extraction in the first three and from sign-off's in run 12.

======================================  ================  ================  ================  ================
Figure                                  Run C             Run D             Run 9             Run 12
======================================  ================  ================  ================  ================
Latest insertion delay                  3.774 ns (miss)   3.334 ns          3.363 ns          3.049 ns
Unscheduled skew                        0.453 ns          0.410 ns          0.577 ns          0.452 ns
Offsets within tolerance                8 of 8            8 of 8            8 of 8            8 of 8, all
                                                                                              within the aim
Hold cells after the clock stage        0.35 %            0.36 %            0.29 %            0.18 %
Global-route gcells over the adjusted   315, by 4 tracks  435, by 5 tracks  640, by 3 tracks  648, by 4 tracks
capacity
Router violations, antenna violations   0, 0              0, 0              0, 0              0, 0
Signal wire length                      5.23 m            5.22 m            3.69 m            3.68 m
Setup WNS at ss after route             +0.146 ns         +0.084 ns         +0.921 ns         +0.916 ns
Hold WNS at ff after route              +0.009 ns         +0.007 ns         +0.105 ns         +0.089 ns
Hold WNS at ff after the ECO            +0.066 ns         not run           +0.135 ns         +0.107 ns
Clock check                             fails             passes            passes, fails on  passes on
                                                                            sign-off's SPEF   sign-off's SPEF
======================================  ================  ================  ================  ================

No gcell was over its full capacity in any run, and the over-capacity
figures are against the cuts that the route stage sets on each layer.

Release 2.1 (run 20) dropped release 2.0's capture-register lead and move,
rebuilt the late trees and gave every unit gate its buffer. The two releases
are compared in the following table, from the clock check and sign-off on
each release build's sign-off parasitics. Arrivals and setup are at ss, hold
at ff. The flow's own extraction of run 20's layout gave the same clock
figures.

======================  ===================  ===================
Figure                  Release 2.0, run 19  Release 2.1, run 20
======================  ===================  ===================
Unscheduled skew        0.600 ns             0.413 ns
Earliest register       2.523 ns             2.708 ns
Latest register         3.123 ns             3.121 ns
Latest insertion delay  3.160 ns             3.220 ns
SRAM offsets            +0.199 to +0.315 ns  +0.193 to +0.309 ns
Sign-off's clock skew   0.570 ns             0.394 ns
Setup WNS at ss         +0.611 ns            +0.664 ns
Hold WNS at ff          +0.121 ns            +0.120 ns
Hold and repair cells   597, 0.38 %          686, 0.46 %
======================  ===================  ===================

In release 2.0 the earliest registers were ``u_intake1``'s moved capture
registers, and the latest ``u_intake0.wr_index[1]``. In run 20 the earliest
register is ``u_pilot_est.u_cordic.g_stage[7].g_vector.y_q[19]``, now behind
its gate's clkbuf_4, and the latest is
``u_interp3.g_point[3].g_tap[3].word[13]``. The latest sink of all is an SRAM
pin, ``u_intake2.u_bank_b.u_sram/clk0``, which arrives after its capture
registers by plan.

The sign-off configuration of release 2.1 asks for at least +0.30 ns of
setup at ss and +0.10 ns of hold at ff in both modes, and at most 0.50 ns of
sign-off's clock skew; run 20 met all 15 goals.

The trials of release 2.1's tree study that did not help are listed in the
following table. Each was run on release 2.1's placement and compared by
the means of the trees before balance, on the global-route estimate at ss.

=============================================  ==================================================
Trial                                          Result
=============================================  ==================================================
Intake branch gates at the centre of their     intake trees 3.37 to 3.78 ns, against 2.96 to
registers, fed by a buffer of their own at     3.38 ns with the gates at the branch point, so
the branch point                               the gates stay there
Tree builder limited to clkbuf_8 and           every tree 0.3 to 0.4 ns later
clkbuf_16
The same with a buffer distance of 400 um      every tree 0.6 to 1.0 ns later
Quadrant taps at their sinks' centres,         north-west 3.63 ns, south-west 3.79 ns, no gain
behind a feed buffer
Every tree built with the smaller clusters     ``u_icg_derot3``'s tree came out late at 3.561 ns
at once                                        and ``u_intake0``'s at 3.504 ns instead
=============================================  ==================================================

On release 2.0's placement the same script gave the north-west tree
3.26 ns, against 3.78 ns with the spares in place, both at 8 threads. With
the spare cells removed from release 2.1's placement, the north-east tree
came back to 3.14 ns but the north-west tree stayed at 3.77 ns, so the spare
cells themselves do not explain the late north-west tree.

Three structures were tried with clkbuf_16 trunk buffers before the one
committed, on a trial netlist with a stand-in combiner. Taps at the
quadrants' centroids, fed from a buffer at the centre, gave 4.7 to 5.3 ns at
placement, because the centre buffer drove 0.8 pF. Taps split further into
groups of 300 to 700 registers gave 4.7 to 5.0 ns, because the tree builder
still stacked two-way levels under each tap. Taps at the centre with the
gates on the trunk gave 3.65 ns after routing on that netlist and 3.77 ns in
run C. For reference, the tree builder alone from the clock pin gave 3.64 ns
on the trial netlist at placement, before routing.

Some figures were not taken, or are close to their limits.

* The unscheduled skew of run 9 was 0.577 ns against the 0.6 ns limit, and
  0.452 ns in run 12. The
  balance cells add 0.2 to 0.4 ns a step at ss, so the tree means stay up to
  0.15 ns apart, and bounding the leaf clusters to 100 um, which the clock
  slew at tt needs, made the trees about 0.3 ns later and their spread wider.
  A run with a balance aim of 0.08 ns in place of 0.04 ns missed at 0.611 ns.
* Until run 10 the router's extraction and sign-off's disagreed by up to
  0.06 ns at an SRAM clock pin. The flow now extracts as sign-off does
  (section 3), and the two agree exactly.
* ``u_intake2.u_bank_a`` is 0.070 ns from plan in run 12, 5 ps inside the
  aim, on the slowest cell of the sink list, and within the tolerance by
  0.080 ns.
* The shift mode was not judged by the clock check.
* The cause of the late trees is not known. The rebuild with smaller
  clusters mends them in run 20, but a tree that both builds leave late would
  raise the insertion delay of every register.
* The tree builder's results depend on the thread count, so every stage of
  release 2.1 is run at 8 threads, the make default. A build at another
  count can give other trees.
