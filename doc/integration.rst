.. ===========================================================================
.. integration.rst : hand-off of the pdvc block to the modem top
.. ===========================================================================

=============================
Pabna-DVC integration notes
=============================

1 Block
=======

``pdvc`` is delivered to the modem top as a hard block of 2767.36 by
1846.88 um in sky130hd. It contains its own clock trees for ``clk_sym``
(84 MHz) and ``clk_ring`` (25 MHz), eight SRAMs and a power grid whose met5
straps carry the supply. Signals and clocks are routed on met1 to met4 over
the whole die, and met5 holds only the grid, so the top routes no signal
across the block. The outline is fixed at this size.

These notes follow release 2.0, which has release 1.1's function and adds
clock gates to the register groups that load on few edges (Pabna-DVC block
specification, section 2.10). It was built anew from RTL on release 1.1's
outline, pins, SRAM places and power grid, so sections 3 and 4 hold for all
three releases, while the cells, the clock tree and the scan chains are new.
The figures of release 2.0 come from run 19 (runs directory): the whole
sign-off of the build of a clean clone beside the locked limits (section
13), and the hand-off views made from that layout. Figures marked as
release 1.1's or 1.0's come from runs 18 and 13.

2 Hand-off views
================

``make views`` writes the hand-off views into the ``views`` folder of the
build, from the final layout. They are generated and never committed. The
files are listed in the following table.

=========================  ==========================================================
File                       Content
=========================  ==========================================================
``pdvc.gds``               layout with cells and SRAMs merged, pin shapes on the
                           drawing datatype as well as the pin datatype
``pdvc.lef``               abstract: outline, signal pins, ``VDD`` and ``VSS`` pins
                           at the met5 strap ends, obstructions (section 3)
``pdvc_ss.lib``            timing model at ss, 100 C, 1.60 V
``pdvc_tt.lib``            timing model at tt, 25 C, 1.80 V
``pdvc_ff.lib``            timing model at ff, -40 C, 1.95 V
``pdvc_<corner>.spef``     parasitics of the final layout at each corner, max,
                           nominal and min extraction rules
``pdvc.v``                 final netlist, tap and fill cells included
``pdvc_func.sdc``          function-mode constraints as applied to the final layout
``pdvc_shift.sdc``         shift-mode constraints as applied to the final layout
``latency_<corner>.rpt``   clock latency at the register pins (section 5.1)
``lef_check.rpt``          abstract against the final layout (section 11)
``compare/``               model against the flat block at ss and ff (section 10.4)
=========================  ==========================================================

Each corner's model and SPEF are written in a session that loads that corner
alone, so that no model takes a clock-to-output time from another corner. The
parasitics are extracted from the final layout by OpenROAD with the rules and
via resistances that sign-off uses. The two mode files are written by the
layout tool from the block's constraints after the ss parasitics are read, so
every port budget stands with the reference pin that sign-off resolves.

3 Outline and pins
==================

The abstract is a ``CLASS BLOCK`` macro of 2767.36 by 1846.88 um with its
origin at the south-west corner. It obstructs li1 and met1 to met4 over the
whole die, and met5 over the bodies of the supply straps. met5 between the
straps is left open in the abstract, and the top keeps signals off it as the
block does. Signal pins stand on the die edge, each centred on a track. Pins
on the west and east edges are met3 rectangles of 1.6 by 0.3 um, and pins on
the north and south edges are met2 rectangles of 0.14 by 1.6 um. Every signal pin carries the antenna figures of
its net. The pin centres are given in the following table, in um from the
die's south-west corner.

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

On the south edge the scan pins alternate, ``scan_in[k]`` just west of
``scan_out[k]``. The port functions are given in the Pabna-DVC interface,
section 2.

4 Supply
========

4.1 Connection points
---------------------

``VDD`` and ``VSS`` are the block's met5 straps, 4.8 um wide, running east to
west over the whole die at a pitch of 54.4 um for each net. The top's grid
joins both ends of every strap on the west and east die edges, with met5
straps of its own at the same height and width. The straps are given in the
following table.

=======  ========  ============================  ==================================
Net      Straps    Centre lines, y (um)          Feed points, x (um)
=======  ========  ============================  ==================================
``VDD``  33        51.68 to 1792.48              2.40 and 2764.96
``VSS``  34        24.48 to 1819.68              2.40 and 2764.96
=======  ========  ============================  ==================================

In the abstract each strap end is a pin square of 4.8 by 4.8 um, 66 for
``VDD`` and 68 for ``VSS``, and the part of the strap between the squares is
an obstruction. The feed points are the centres of these squares, and they
are the sources of sign-off's drop analysis.

4.2 Drop
--------

The block's own static drop from the feed points to every cell was analysed
by sign-off at tt, with the activity of the bench workload and each SRAM at
the specification's 7 mW. The SRAM has a typical view only, so its share is
not an analysis, and the drop is an estimate. Whatever the
top's grid drops up to the feed points comes on top of it. The figures are
given in the following table.

=======  ============================  ============================  ============================  ========
Rail     Drop, release 1.0 (run 13)    Drop, release 1.1 (run 18)    Drop, release 2.0 (run 19)    Limit
=======  ============================  ============================  ============================  ========
``VDD``  6.15 mV, 0.34 % of 1.80 V     6.18 mV, 0.343 % of 1.80 V    5.92 mV, 0.329 % of 1.80 V    3 %
``VSS``  6.40 mV, 0.36 % of 1.80 V     6.43 mV, 0.357 % of 1.80 V    6.16 mV, 0.342 % of 1.80 V    3 %
=======  ============================  ============================  ============================  ========

5 Clocks
========

5.1 Entry and latency
---------------------

``clk_sym`` enters on the west edge at y = 60.86 um and ``clk_ring`` on the
north edge at x = 1369.19 um. Inside the block, ``clk_sym`` runs on a trunk of
large clock inverters in pairs to the centre of the logic band and then
through four quadrant trees and eight clock gates (Pabna-DVC clock tree,
section 1). The 333 unit gates of release 2.0 hang on four gate taps at the
branch point, each gate at the centre of its flops. The latency from each pin
to the register clock pins is given in the following table. It was measured
on the views of the release 2.0 layout (run 19), with an ideal edge at the
pin and the block's OCV derates (early 0.95, late 1.05), so the earliest
figure is an early arrival and the latest a late one.

============  ======  ==============================  ==================
Clock         Corner  Flops: earliest, mean, latest   SRAM ``clk0``,
                                                      latest
============  ======  ==============================  ==================
``clk_sym``   ss      2.015, 2.545, 2.827 ns          2.864 ns
``clk_sym``   tt      1.138, 1.451, 1.616 ns          1.629 ns
``clk_sym``   ff      0.760, 0.985, 1.109 ns          1.092 ns
``clk_ring``  ss      0.713, 0.757, 0.802 ns
``clk_ring``  tt      0.414, 0.440, 0.467 ns
``clk_ring``  ff      0.293, 0.312, 0.331 ns
============  ======  ==============================  ==================

The SRAM clock pins are clocked 0.25 ns after their capture registers by plan
(Pabna-DVC block specification, section 6), which is why they are the latest
sinks; release 2.0 has no loop-register offset. With the driving cell of the
block's own constraints at the pin, the clock check put the latest sink at
3.160 ns at ss in release 2.0 (run 19), against 3.049 ns in release 1.0 (run
13) and 3.326 ns, a weight register, in release 1.1 (run 18). The clock check
also writes the skew plan with the achieved offsets, the loops' slack and the
insertion delay of both clocks at ss, tt and ff into the views
(``skew_plan.rst``, Pabna-DVC clock tree, section 3). The models carry
the latency as clock tree path tables, indexed by the edge rate at the pin.

5.2 Port budgets
----------------

The block was closed against the specification's port budgets, which are
given in the following table. Each budget counts from the mean clock arrival
at the block's registers, not from the clock pin.

====================================  ============  =============  ==============
Ports                                 Clock         Input delay    Output delay
====================================  ============  =============  ==============
``br<b>_*``, ``scan_in[7:0]``         ``clk_sym``   0 to 5.4 ns
``dec_*``, ``scan_out[7:0]``          ``clk_sym``                  0 to 4.8 ns
``ring_in_*``, ``scan_in[8]``         ``clk_ring``  0 to 20.0 ns
``ring_out_*``, ``scan_out[8]``       ``clk_ring``                 0 to 20.0 ns
====================================  ============  =============  ==============

The top therefore clocks the registers that face the block at the block's
mean register latency (section 5.1), for example by giving each clock pin that
insertion delay in its clock tree. The model's hold requirement at the branch
inputs (section 10.1) is then covered by the budget's minimum of 0 ns: it is
1.79 ns after the edge at the pin against a mean latency of 2.55 ns at ss, and
0.80 ns against 0.99 ns at ff, in release 2.0's views (run 19).

6 Resets
========

6.1 Each domain alone
---------------------

Each domain has its own active-low reset, asserted asynchronously and released
through a two-stage synchronizer. The effect of each reset alone is given in
the Pabna-DVC interface, section 6, and summed up here.

* ``rst_sym_n`` alone returns the datapath, the weights, the loops, frame lock
  and every register to reset, ``dec_valid`` falls and the branch inputs are
  ignored until the release. The ring node goes on forwarding frames and
  answers accesses with ERR until two ring cycles after it has seen the
  release. With ``rst_sym_n`` first sampled high at edge ``r``, edge ``r + 2``
  is the first that updates the symbol-domain logic.
* ``rst_ring_n`` alone returns the ring node to idle with ``ring_out_valid``
  low, and frames that arrive meanwhile are lost. The datapath runs on with
  its configuration. The ring master leaves at least three idle ring cycles
  after the release, because a frame whose first word arrives within two ring
  cycles of it can be forwarded in part.

6.2 Order at the top
--------------------

The top asserts both resets together, with both clocks running, and releases
``rst_sym_n`` first and ``rst_ring_n`` after it. The ring master then leaves at
least three idle ring cycles before the first frame. An access that reaches
the node before it has seen the symbol release is answered with ERR and has no
effect, so it can be sent again. Either reset can later be asserted alone.

7 Register ring
===============

The node is one stop of the modem's daisy-chained register ring on
``clk_ring``. The rules that the ring master and the neighbouring nodes rely on
are the following (Pabna-DVC interface, section 3).

* A frame is four words on consecutive cycles with ``ring_in_valid`` high. A
  valid word after four starts a new frame, and a cycle with
  ``ring_in_valid`` low ends a partial frame, which is forwarded bit for bit
  and not acted on.
* Every word is forwarded with a latency of exactly 8 ring cycles. In the
  header of every complete frame, HOP is decremented modulo 16.
* The node takes a read or write frame whose HOP is 0 on input, ORs DONE (and
  ERR on a failed access) into its status word and puts the read data into its
  data word. A healthy access completes within the frame while ``clk_sym``
  runs above 18.75 MHz with the 25 MHz ring clock (Pabna-DVC interface,
  section 3.3).
* After ``rst_ring_n`` is released, at least three idle ring cycles come before
  the next frame (section 6).

8 Test mode
===========

Shift mode holds ``test_mode`` and ``scan_en`` at 1. ``clk_scan`` on the
``clk_sym`` pin shifts the eight symbol-domain chains at 25 MHz, and
``clk_ring`` shifts chain 8 at 25 MHz. The reset synchronizers are bypassed, so
the reset pins act directly, and they are held inactive through the shift. The
SRAM chip selects are inactive while ``scan_en`` is 1, and every clock gate
takes ``scan_en`` on its test enable, the 333 unit gates of release 2.0 as
well as the eight branch gates, so every gated flop shifts. In function mode
both test pins are held at 0. The chains of release 2.0 are given in the
following table; the gated flops sit in them like any other, stitched by
place.

=======  ================  ===============================  ============
Chain    Clock             Ports                            Flops
=======  ================  ===============================  ============
0 to 5   ``clk_scan``      ``scan_in[k]``, ``scan_out[k]``  1113 each
6, 7     ``clk_scan``      ``scan_in[k]``, ``scan_out[k]``  1112 each
8        ``clk_ring``      ``scan_in[8]``, ``scan_out[8]``  213
=======  ================  ===============================  ============

No chain crosses a domain or ends on a synchronizer's first stage. The test
pattern files of releases 1.0 and 1.1 do not fit release 2.0, since chain
lengths and orders changed. The scan shift simulation of run 19 shifted all
nine chains of the final netlist with no mismatch.

9 Power
=======

Sign-off's power analysis at tt, with the activity of the bench workload, gave
123.75 mW for release 2.0 in run 19: 13.82 mW in the clock tree, 18.74 mW in
sequential and 22.06 mW in combinational cells, and 69.13 mW in the eight
SRAMs (release 1.1: 152.39 mW, of which 20.87, 39.05, 23.34 and 69.13 mW;
release 1.0: 148.7 mW). The cells and clock tree draw 54.62 mW against
83.26 mW in release 1.1. The SRAM share comes from the internal power of
their typical-only view, not from an analysis at tt, so the total is an
estimate. The drop analysis of section 4.2 takes each SRAM at the
specification's 7 mW. The unit gates close on a workload whose register
ring is idle: a workload that writes the coefficient tables often, or whose
pilots come more often, draws more.

10 Timing model
===============

10.1 Content
------------

Each model is a Liberty library (``pdvc_ss``, ``pdvc_tt``, ``pdvc_ff``) with one
macro cell ``pdvc`` of 222 pins, ``VDD`` and ``VSS`` among them. It holds the
function mode alone: ``test_mode`` and ``scan_en`` are held at 0 and have no
arcs. The model was written from the function-mode constraints without
``set_driving_cell``, so that no arc holds the delay of a driver that the top
times again with its own. Its contents are the following.

* Setup and hold arcs, 157 of each, on the 156 clocked inputs, against
  ``clk_sym`` or ``clk_ring``. The recovery and removal checks of
  ``rst_sym_n`` (on both clocks) and ``rst_ring_n`` stand as setup and hold
  arcs.
* Clock-to-output arcs on all 60 outputs, twice each. The arc in the group with
  an ``sdf_cond`` holds the early times and the other the late times.
* Minimum period and pulse width on both clocks, and the clock tree path
  tables. At ss the minimum period is 11.223 ns for ``clk_sym`` (period
  11.904 ns) and 4.757 ns for ``clk_ring`` in the views of run 19 (release
  1.0, run 13: 10.988 and 5.194 ns).

The worst port figures of the models, at a port transition of 0.15 ns and the
loads of section 10.4, are given in the following table, from the views of
release 2.0 (run 19), which passed the comparison with the flat block (24 of
24 rows at ss and at ff) and the abstract check (13 of 13). Setup and hold
are the times that the data must arrive before and stay after the clock edge
at the block's pin. A negative setup figure means the data may arrive after
the edge.

==============================  ==========  ===============  ===============
Ports                           Figure      ss, ns           ff, ns
==============================  ==========  ===============  ===============
``br<b>_*``                     setup       1.105            0.194
``br<b>_*``                     hold        1.790            0.797
``dec_*``                       clock to    3.454 to 4.264   1.303 to 1.609
                                output
``ring_in_*``                   setup       2.979            0.879
``ring_in_*``                   hold        0.319            0.167
``ring_out_*``                  clock to    2.260 to 3.346   0.802 to 1.191
                                output
``scan_in[7:0]``                setup       -0.472           -0.330
``scan_in[7:0]``                hold        1.774            0.797
``scan_out[7:0]``               clock to    4.062 to 5.763   1.540 to 2.089
                                output
``scan_in[8]``                  setup       0.560            0.146
``scan_in[8]``                  hold        -0.096           0.044
``scan_out[8]``                 clock to    2.539 to 2.833   0.855 to 1.014
                                output
==============================  ==========  ===============  ===============

10.2 Use at the top
-------------------

The models are meant for the top's timing at the matching corner, with the
top's own drivers and loads on the block's ports. The following rules apply.

* The setup and hold arcs hold the block's OCV derate (5 % on cells and nets,
  10 % on the SRAMs), and the clock-to-output arcs hold none. The top derates
  the block's delay arcs by 5 % with its own cells (``set_timing_derate
  -cell_delay``) and puts no check derate on the block. A first comparison
  without that derate on the model side put every one of the 120 output rows
  about 5 % off the flat block, 0.12 to 0.28 ns at ss.
* Clock uncertainty is not in the model, and the top adds its own.
* The model writer leaves out exceptions given with ``-through`` or ``-to``.
  The block bounds both reset pins to one symbol period up to their
  synchronizers and leaves their removal to the synchronizers. The top keeps
  its own bound on the two reset pins and sets a false path for hold on them.
* The crossings between ``clk_sym`` and ``clk_ring`` are internal and are not
  in the model.
* No port path runs through an SRAM, so the typical-only SRAM view enters no
  port arc.
* The models carry no power or noise data.

10.3 Shift mode
---------------

No model is delivered for shift mode. Shift mode is closed inside the block by
its own sign-off on ``pdvc_shift.sdc`` (run 13: setup WNS +1.010 ns, and a
hold WNS of +0.107 ns over both modes). The top times its scan connections to
the budgets of ``pdvc_shift.sdc``, where every clocked port has 20 ns of the
40 ns period for input and for output, counted from the mean register
arrival as in section 5.2.

10.4 Comparison with the flat block
-----------------------------------

``make views`` compares each model at ss and ff with the flat routed block
(``checks/model_compare.tcl``). The flat side runs in the layout tool on the
final layout with the views' SPEF, and the model side in OpenSTA on the model
inside a wrapper. Both sides get the same conditions, listed in the following
table.

==========================  ====================================================
Item                        Setting
==========================  ====================================================
Clocks                      at their pins, propagated, asynchronous to each
                            other, periods of the function mode
Test pins                   ``test_mode`` and ``scan_en`` at 0
Port transition             0.15 ns on every input, clocks included
Output loads                15 fF on ``dec_*``, 30 fF on ``ring_out_*``, 10 fF
                            on ``scan_out*``, as in the block's constraints
Port delays                 0 on every input and output, against its clock
Derates                     those of the function-mode constraints
Uncertainty                 none
==========================  ====================================================

For every port and clock, an input gives its setup and hold requirement and an
output its late and early clock-to-output time, 442 rows in all. The check
fails on a difference over the tolerance, on a row that is timed on one side
only, on a flat row without a model row, on a line of the flat table that it
cannot read, and on a missing input.

The tolerance is 25 ps, half of the 0.05 ns hold uncertainty, which is the
smallest margin that any port check carries. The known sources of difference
stay well below it.

* Table lookup. The model's tables are exact at their index points and
  interpolated between them. The port transition of 0.15 ns lies between the
  points 0.079 and 0.224 ns, and the loads between the first two load points,
  1.1 and 33.5 fF. The largest difference seen was 5.0 ps, on ``dec_*`` at ss
  (run 13). The same comparison at port transitions of 0.05 and 0.4 ns, made
  once with a copy of the script on the views of the run 10 layout, gave at
  most 6 ps.
* SRAMs. No port path runs through an SRAM, so the typical-only view and its
  own derate add nothing.
* OCV. Both sides are derated alike. A derate lost or applied twice moves an
  output by 5 %, at least 0.042 ns on the fastest output (``ring_out_*``, early,
  at ff), which is 1.7 times the tolerance.
* Rounding. The model holds five significant digits, under 0.1 ps.

The results on the views of run 13 are given in the following table, as the
largest difference of any row in each group. The two test pins were untimed
on both sides, as they must be.

============================  ====  ==========  ==========
Group                         Rows  ss, ps      ff, ps
============================  ====  ==========  ==========
``br<b>_*`` setup, hold       256   0.1         0.2
``dec_*`` late, early         68    5.0         1.3
``ring_in_*`` setup, hold     34    0.1         0.1
``ring_out_*`` late, early    34    2.6         0.7
``scan_*[7:0]``               32    2.7         1.8
``scan_*[8]``                 4     3.7         2.4
``rst_sym_n``                 4     0.1         0.3
``rst_ring_n``                2     0.0         0.1
============================  ====  ==========  ==========

Both corners passed with 24 passed and 0 failed. On the views of release
2.0 (run 19) both passed again, 24 of 24 at each corner, the largest
difference 5 ps (``dec_*`` early at ss) and at most 2 ps at ff.
``make model-compare-moved``
runs the comparison on a copy of the ss model whose setup arc on ``br2_i[7]``
is moved 0.1 ns later, and succeeds only when the check fails on that arc. On
the views of run 13 it ended as follows.

.. code-block:: text

   FAIL  branch setup             128 rows, 128 timed, worst +0.100 ns (br2_i[7] clk_sym
         flat -1.055 model -0.955); 1 off: br2_i[7] clk_sym: flat -1.055, model -0.955, +0.100 ns
   23 passed, 1 failed

11 Abstract check
=================

``make views`` also checks the abstract against the final DEF and the feed
points of the floorplan (``checks/lef_check.py``). The items are listed in the
following table.

====================  =================================================================
Item                  Target
====================  =================================================================
Files read            every LEF rectangle, DEF pin and feed point understood
Outline               macro ``pdvc``, ``CLASS BLOCK``, size equal to the die, origin 0
Pin names             the same signal pins in the LEF and the DEF
Pin directions        equal for every pin
Pin shapes            layer and rectangle equal to the DEF for every pin
Pin edges             every pin on the edge and layer of its group (section 3)
Signal layers         no signal pin on met5
``VDD``, ``VSS`` pin  ``USE POWER`` and ``USE GROUND``, a square at both ends of every
                      met5 strap that spans the die in the DEF, and nothing else
Feed points           every sign-off source at the centre of a square of its net, and
                      every square with a source
Obstructions          met1 to met4 obstructed over the whole die
Supply pins open      no met5 obstruction over a supply pin
====================  =================================================================

On the views of run 13 all 13 items passed, as they did on those of
release 2.0 (run 19), and OpenROAD read the
abstract back with 66 ``VDD`` and 68 ``VSS`` squares. ``make lef-check-moved``
runs the check on a copy with ``dec_valid`` moved 10 um north and the first
``VDD`` square taken out, and succeeds only when both faults are found. It
ended with ``FAIL pin shapes`` (219 of 220 equal), ``FAIL VDD pin`` (65 end
squares, 1 missing), ``FAIL VDD feed points`` and ``10 passed, 3 failed``.

12 Known weakness
=================

In release 1.0 a branch that rejoins the sum starts at weight 0, and
sign-error LMS raises its weight only through the other branches' noise, so
the top's link control should expect a slow gain after a branch is enabled
again. Release 1.1 settles a joining branch at the end of its first full
interval (Pabna-DVC block specification, section 2.9): in the model study a
good branch that rejoins ends its 2,000-symbol window at 0.748 or more of its
steady weight, and the window's errors stay within twice the steady count
(run 14). The settle grades a joiner against the largest staying branch, which
makes the decisions when few branches stay, so at low SNR with one staying
branch an equally good joiner gets a smaller share than it should, though
never a larger one (Pabna-DVC design review, section 6, F1). Release 2.0
keeps this behaviour. Its clock gates close on a workload that leaves the
register ring idle; coefficient writes and denser pilots open them more often
and draw more power than section 9 gives.

13 Sign-off state
=================

Release 2.0 gave SIGNOFF PASS in modes ``func`` and ``shift`` (run 19), from
``make signoff`` in a clean clone beside the locked limits, and
SIGNOFF PASS with the release bars on the same build (30 checks, record
25 of 25). Every check of the
project's own passed: the clock check on sign-off's parasitics, the floorplan
and scan check, the scan shift through all nine chains, the four-state reset
check and the size variants. Setup at ss has +0.612 ns in hand in both
modes, on the register ring's read-back into ``u_regs.rdata``, and hold at ff
+0.121 ns. The unscheduled skew at ss is 0.600 ns in the clock check, at its
limit (Pabna-DVC clock tree, section 3). Releases 1.1 (run 18) and 1.0 (runs
13, 16 and 18) gave SIGNOFF PASS on their own builds. The following are
estimates or were not checked, in all releases.

* The SRAMs are timed from a typical view with a 10 % derate at ss and ff, and
  their power comes from that view (and the drop analysis takes the
  specification's 7 mW), so the drop and power figures are estimates.
* The models are compared with the flat block at ss and ff only, at one port
  transition (once also at 0.05 and 0.4 ns, on the run 10 layout) and the
  block's own loads. The tt model is written the same way but was not
  compared.
* Shift mode has no model, and the top's scan connections are timed against
  the shift budgets only.
* The abstract and the models have not yet been read into a modem top, and
  the top's own drop up to the feed points is unknown.

14 Later changes
================

The layout holds no spare cells, so every change after release 2.0 is an ECO
on all layers, as release 1.1 was on release 1.0 (its commit's flow,
section 7.4), or a new build from RTL, as release 2.0 was. A change that
must leave the base layers alone would need spare cells placed before
routing, which this layout does not have. Release 2.0 leaves +0.612 ns of
setup at ss, and the LMS step into the weight registers +1.213 ns, where
release 1.1 had +0.013 ns.
