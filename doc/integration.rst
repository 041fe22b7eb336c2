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
(84 MHz) and ``clk_ring`` (25 MHz), eight SRAMs, clusters of spare cells for
later changes (section 15) and a power grid whose met5 straps carry the
supply. Signals and clocks are routed on met1 to met4 over the whole die, and
met5 holds only the grid, so the top routes no signal across the block. The
outline is fixed at this size.

These notes give the figures of release 2.1. It is release 2.0's RTL laid out
again with spare cells and with a clock tree built for an unscheduled skew of
0.50 ns or less. Release 2.0 has release 1.1's function and adds clock gates
to the register groups that load on few edges (Pabna-DVC block
specification, section 2.10). Both were built from RTL on release 1.1's
outline, pins, SRAM places and power grid, so sections 3 and 4.1 hold for
every release, while the cells, the clock tree and the scan chains belong to
each build. The figures of release 2.1 come from run 20 (runs directory): the
whole sign-off of the build of a clean clone beside the locked limits
(section 13), and the hand-off views made from that layout. Release 2.0
remains the previous release, and its figures from run 19 are given beside
release 2.1's where a comparison helps. Figures marked as release 1.1's or
1.0's come from runs 18 and 13.

The releases are listed in the following table.

=======  ===================  ============================================  ============================================
Release  Commit               Content                                       Sign-off
=======  ===================  ============================================  ============================================
1.0      ``476122a``          the block as first specified, RTL frozen at   SIGNOFF PASS in runs 13, 16 and 18
                              ``27f1f0b``
1.1      ``bfd447b``          1.0 with the settle of a joining branch       SIGNOFF PASS in run 18 (30 checks), and
                              (specification, section 2.9), made as a       with the release bars (31 checks, record
                              functional ECO on 1.0's layout                24 of 24)
2.0      ``63ceba1``          1.1's function with 333 unit clock gates,     SIGNOFF PASS in run 19 (29 checks), and
                              built anew from RTL frozen at ``134a124``     with the release bars (30 checks, record
                                                                            25 of 25, release true)
2.1      ``10d1c2a``          2.0's RTL laid out again with spare cells     SIGNOFF PASS in run 20 (29 checks), and
                              and the unscheduled skew at 0.50 ns or less   with the release bars (30 checks, record
                                                                            25 of 25, release true)
2.2      ``f03345b``          2.1's final layout with the settle's grading  SIGNOFF OPEN in run 24, with three listed
                              raised for a single staying branch, made      items (frozen li1 and mcon, the setup
                              from 31 spare cells on the metal layers       goal); the release bars fail on them
2.3      ``6c1a38f``          2.0's RTL laid out again with spares whose    SIGNOFF PASS in run 28 (29 checks), and
                              pins all carry a contact and a met1 stub,     with the release bars (30 checks, record
                              within 200 um (full) and 80 um (logic) of     25 of 25)
                              every cell on the final layout
2.4      ``600e73e``          2.0's RTL with the window's group check and   SIGNOFF PASS in run 30 (29 checks), and
                              the decision of a group cut short by a        with the release bars (30 checks, record
                              frame switch, laid out anew with release      25 of 25)
                              2.3's flow and spares at the SRAM channels'
                              mouths
=======  ===================  ============================================  ============================================

Release 2.4 is the signed-off release. Its RTL differs from release 2.0's in
the frame unit, the pilot estimator and the interpolators: every pilot phase
carries its group's number into the window, which takes an entry as valid
only for the group that its shift expects, and a group whose interval a
frame switch cuts to four symbols or fewer is decided as measured by no
branch (Pabna-DVC block specification, sections 2.4, 2.6 and 2.7). Its ports,
registers and timing are release 2.3's. It is laid out with release 2.3's
flow, its ECO stage repairs setup up to 0.35 ns at ss, and its spare planner
also serves the SRAM channels near their mouths (section 15.7). Its figures
are those of run 30 (runs directory); the sections below give release 2.1's
unless they name release 2.3 or 2.4. It was built and signed off with ``make
signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a clean clone of ``27e56eb``,
whose figures form commit ``600e73e``, which changes no input of the build.
The sign-off command passed, every check of the project's own passed, and
the release run on the same build gave SIGNOFF PASS (30 checks, record 25
of 25).

Release 2.3, signed off before release 2.4, lays release 2.0's RTL out again
with spares whose pins all carry a contact (section 15.7). Its figures are
those of runs 27 and 28. It was built and signed off with ``make signoff
THREADS=8 SIGNOFF_FLAGS=--record`` in a clean clone of ``bace172``, whose
figures form commit ``6c1a38f``.

Release 2.2 is the first change made from release 2.1's spare cells (section
15.6). It keeps every cell, the clock tree, the scan chains, the pins and the
grid of release 2.1, and its function differs only when a joining branch
settles beside a single staying branch (Pabna-DVC block specification,
section 2.9). At commit ``420e4ec``, ``make change-signoff`` rebuilds release
2.1 from its sources and applies the change, and ``make change-views`` writes
its hand-off views. Its patch, plans and scripts stay in the tree but are
outside release 2.4's build and CI, as is the trial of the change on release
2.3 (``make trial-signoff`` at the same commit, run 28).
Its timing, power and drop equal release 2.1's but for the changed paths,
whose worst setup slack at ss is +0.066 ns, and its figures are those of run
24.

Release 2.0 recovers power by clock gating, and release 2.1 keeps its gates.
The 333 unit gates hold 5,663 of the 9,115 flops (the coefficient words, the
newest phase and the window, the interpolators' track stages, the pilot sums,
the CORDIC and the estimator's output). The gates bring their enables and
load flags, and the hold multiplexers in front of those flops are gone. The
clock stage places each gate at the centre of its flops with one buffer below
it, and hangs the gates of each quadrant on a gate tap of their own
(Pabna-DVC clock tree, section 1). The skew plan keeps only the SRAM offsets,
since the LMS step closes with +1.257 ns at ss in release 2.1 (+1.213 ns in
release 2.0) and needs no loop offset. The ports give release 1.1's bits in
every cycle, and the locked bench passes unchanged in both releases:
throughput 84.005 MBd, latency 288 cycles, loops of 11 and 5 cycles, 15
rejoin errors against a bound of 20 and a weight ratio of 0.7514. Power at tt
on the workload is 123.46 mW in release 2.1, against 123.75 mW in release 2.0
and 152.39 mW in release 1.1. The cells and clock tree draw 54.32 mW, against
54.62 mW and 83.26 mW (runs 19 and 20, and section 9).

The RTL was frozen for release 2.0 at ``134a124``, with release 1.1's power
report as the reason (run 19), and release 2.1 keeps that freeze. Synthesis
at ss gives 57,386 cells and 0.574 mm2 of standard cells, against 61,762
cells in release 1.1 and 58,532 cells and 0.580 mm2 at release 1.0's freeze.
At the 2.0 freeze the mutant draws gave 30 of 30 and 18 of 20, coverage was
100 % of lines and 99.0 % of branches, and the equivalence proof of the
placed netlist and the four-state reset check passed. The sign-offs of
releases 2.0 and 2.1 count 57,378 cells after synthesis and give the same
mutant draws and coverage (runs 19 and 20). The outline that 46 %
utilization gave at release 1.0, a die of 2767.36 by 1846.88 um with a core
of 2745.28 by 1825.12 um, is held fixed in the floorplan settings, since the
modem top reserves it. Release 2.1's final utilization is 46.70 %, and
46.35 % without the spares (section 15.3).

Each release is rebuilt in an empty build folder of a clean clone of its
commit, beside the locked limits, with the command that the following table
gives.

=======  ===========  ==========================  ==============================================
Release  Commit       Command                     Note
=======  ===========  ==========================  ==============================================
2.4      ``600e73e``  ``make signoff``            rebuilds and signs off release 2.4 at the
                                                  default of 8 threads, and ``make views``
                                                  writes its hand-off views
2.3      ``6c1a38f``  ``make signoff``            rebuilds and signs off release 2.3 at the
                                                  default of 8 threads, and ``make views``
                                                  writes its hand-off views
2.2      ``420e4ec``  ``make change-signoff``     builds release 2.1, applies the change and
                                                  signs it off; ``make trial-signoff`` runs the
                                                  change on release 2.3
2.1      ``10d1c2a``  ``make signoff``            rebuilds and signs off release 2.1 at the
                                                  default of 8 threads, on which its clock tree
                                                  depends
2.0      ``63ceba1``  ``make signoff``            rebuilds and signs off release 2.0
1.1      ``bfd447b``  ``make eco-signoff``        builds release 1.0's layout first, then the
                                                  ECO
1.0      ``476122a``  ``make signoff``
=======  ===========  ==========================  ==============================================

Release 2.1's layout was built at ``aa9b190`` and signed off with ``make
signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a clean clone of ``5273c87``,
whose two later commits change only the scan shift step and the default
thread count. It gave SIGNOFF PASS with 29 checks passed, goals 15 of 15 and
every check of the project's own passing (section 13). Its recorded figures
form commit ``10d1c2a``, which changes no input of the build, and ``signoff
run --release`` there on the same build gave SIGNOFF PASS with the release
bars (30 checks, record 25 of 25). Release 2.0 was
signed off in the same way at ``7e60d9e`` and recorded as ``63ceba1``, where
it passed with the release bars (run 19).

Releases 1.0 and 1.1 are not signed off again. Their lock check compares the
clone with today's lock, which holds release 1.1's bench, while at both
commits ``tb/pdvc_tb.sv`` is release 1.0's bench (release 1.1 patched a copy
of it). That item therefore fails there (``signoff lock`` at ``bfd447b``: 1 of
3 locked files changed, ``tb/pdvc_tb.sv``), and the other checks come out as
their runs recorded. Run 19 rebuilt release 1.1 this way on this machine
(``make eco-gds eco-source``) for its power study, and its power check gave
run 18's 152.39 mW.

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
``pdvc.v``                 final netlist, tap, fill, spare and tie cells included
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
not an analysis, and the drop is an estimate. Whatever the top's grid drops
up to the feed points comes on top of it. The figures are given in the
following table, as the drop and its share of the 1.80 V supply.

=======  ================  ================  ================  ================  =====
Rail     Release 1.0,      Release 1.1,      Release 2.0,      Release 2.1,      Limit
         run 13            run 18            run 19            run 20
=======  ================  ================  ================  ================  =====
``VDD``  6.15 mV, 0.34 %   6.18 mV, 0.343 %  5.92 mV, 0.329 %  5.91 mV, 0.328 %  3 %
``VSS``  6.40 mV, 0.36 %   6.43 mV, 0.357 %  6.16 mV, 0.342 %  6.16 mV, 0.342 %  3 %
=======  ================  ================  ================  ================  =====

In release 2.1 the largest drop on both rails is at the SRAM
``u_intake3.u_bank_a.u_sram``. The spare cells do not switch, and their
leakage at tt is 8.6 nW.

5 Clocks
========

5.1 Entry and latency
---------------------

``clk_sym`` enters on the west edge at y = 60.86 um and ``clk_ring`` on the
north edge at x = 1369.19 um. Inside the block, ``clk_sym`` runs on a trunk of
large clock inverters in pairs to the centre of the logic band and then
through four quadrant trees and eight clock gates (Pabna-DVC clock tree,
section 1). The 333 unit gates of releases 2.0 and 2.1 hang on four gate
taps at the branch point, each gate at the centre of its flops. The latency
from each pin to the register clock pins is given in the following table. It
was measured on the views of the release 2.1 layout (run 20), with an ideal
edge at the pin and the block's OCV derates (early 0.95, late 1.05), so the
earliest figure is an early arrival and the latest a late one. The spare
flops have their clock pins tied and are not counted.

============  ======  ==============================  ==================
Clock         Corner  Flops: earliest, mean, latest   SRAM ``clk0``,
                                                      latest
============  ======  ==============================  ==================
``clk_sym``   ss      2.183, 2.506, 2.826 ns          2.924 ns
``clk_sym``   tt      1.249, 1.421, 1.583 ns          1.662 ns
``clk_sym``   ff      0.838, 0.961, 1.069 ns          1.133 ns
``clk_ring``  ss      0.715, 0.759, 0.807 ns
``clk_ring``  tt      0.418, 0.444, 0.473 ns
``clk_ring``  ff      0.296, 0.314, 0.335 ns
============  ======  ==============================  ==================

Against release 2.0's views (run 19), the flops of ``clk_sym`` span 0.64 ns
at ss instead of 0.81 ns, and their mean arrives 0.04 ns earlier. The SRAM
clock pins are clocked 0.25 ns after their capture registers by plan
(Pabna-DVC block specification, section 6), which is why they are the latest
sinks. In release 2.1 each SRAM pin takes its offset from a clock cell of its
own, and the clock check measured offsets of +0.193 to +0.309 ns at ss (run
20). Neither release 2.0 nor release 2.1 has a loop-register offset. With the
driving cell of the block's own constraints at the pin, the clock check put
the latest sink at 3.220 ns at ss in release 2.1 (run 20,
``u_intake2.u_bank_b.u_sram``), against 3.160 ns in release 2.0 (run 19),
3.049 ns in release 1.0 (run 13) and 3.326 ns, a weight register, in release
1.1 (run 18). The clock check also writes the skew plan with the achieved
offsets, the loops' slack and the insertion delay of both clocks at ss, tt
and ff into the views (``skew_plan.rst``, Pabna-DVC clock tree, section 3).
The models carry the latency as clock tree path tables, indexed by the edge
rate at the pin.

5.2 Port budgets
----------------

The block was closed against the specification's port budgets, which are
given in the following table. Each budget counts from the mean clock arrival
at the block's registers, not from the clock pin. The function-mode file of
release 2.1's views (run 20) holds the same budgets as release 2.0's.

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
1.81 ns after the edge at the pin against a mean latency of 2.51 ns at ss, and
0.78 ns against 0.96 ns at ff, in release 2.1's views (run 20).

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
  data word. A healthy access completes within the frame while three
  symbol-clock periods and the two crossings, each bounded to 11.904 ns, are
  shorter than four ring-clock periods (``clk_sym`` at 22.1 MHz or more with
  the 25 MHz ring clock; Pabna-DVC interface, section 3.3).
* After ``rst_ring_n`` is released, at least three idle ring cycles come before
  the next frame (section 6).

8 Test mode
===========

Shift mode holds ``test_mode`` and ``scan_en`` at 1. ``clk_scan`` on the
``clk_sym`` pin shifts the eight symbol-domain chains at 25 MHz, and
``clk_ring`` shifts chain 8 at 25 MHz. The reset synchronizers are bypassed, so
the reset pins act directly, and they are held inactive through the shift. The
SRAM chip selects are inactive while ``scan_en`` is 1, and every clock gate
takes ``scan_en`` on its test enable, the 333 unit gates of releases 2.0 and
2.1 as well as the eight branch gates, so every gated flop shifts. In
function mode both test pins are held at 0. The chains of release 2.1 are
given in the following table, as traced from ``scan_out[k]`` to
``scan_in[k]`` in its hand-off netlist (run 20). The gated flops sit in them
like any other, stitched by place.

=======  ================  ===============================  ============
Chain    Clock             Ports                            Flops
=======  ================  ===============================  ============
0 to 5   ``clk_scan``      ``scan_in[k]``, ``scan_out[k]``  1113 each
6, 7     ``clk_scan``      ``scan_in[k]``, ``scan_out[k]``  1112 each
8        ``clk_ring``      ``scan_in[8]``, ``scan_out[8]``  213
=======  ================  ===============================  ============

The same trace on release 2.0's netlist (run 19) gives the same flops in the
same order in every chain. The 191 spare flops and the 45 spare clock gates
are in no chain. Their scan pins are tied low, so they are not covered by
the test patterns (section 15.4). No chain crosses a domain or ends on a
synchronizer's first stage. The test pattern files of releases 1.0 and 1.1
do not fit releases 2.0 and 2.1, since chain lengths and orders changed. The
scan shift simulation of run 20 shifted all nine chains of the final netlist
with no mismatch. That step now fails where a spare flop stands in a chain.

9 Power
=======

Sign-off's power analysis at tt, with the activity of the bench workload, gave
123.46 mW for release 2.1 in run 20, against 123.75 mW for release 2.0 in run
19, 152.39 mW for release 1.1 as rebuilt in run 19 (equal to run 18) and
148.7 mW for release 1.0. The power by group is given in the following
table.

=====================================  ===============  ===============  ===============
Group                                  Release 1.1      Release 2.0      Release 2.1
=====================================  ===============  ===============  ===============
Clock tree                             20.87 mW         13.82 mW         13.40 mW
Sequential cells                       39.05 mW         18.74 mW         18.83 mW
Combinational cells                    23.34 mW         22.06 mW         22.10 mW
SRAMs (typical view, an estimate)      69.13 mW         69.13 mW         69.14 mW
Leakage (within the above)             0.076 mW         0.076 mW         0.076 mW
Total                                  152.39 mW        123.75 mW        123.46 mW
The gated register groups (5,592       21.12 mW         0.66 mW          not measured
flops)
=====================================  ===============  ===============  ===============

The cells and clock tree draw 54.32 mW in release 2.1, against 54.62 mW in
release 2.0 and 83.26 mW in release 1.1. The power study of run 19 had
predicted 54.5 mW for them and 123.7 mW in all. Run 20 did not group the
power by register group, so the gated groups' share of release 2.1 is not
known. The spare cells draw 8.6 nW of leakage at tt and do not switch, since
their inputs are tied. The SRAM share comes from the internal power of their
typical-only view, not from an analysis at tt, so the total is an estimate.
The drop analysis of section 4.2 takes each SRAM at the specification's
7 mW. The unit gates close on a workload whose register ring is idle, and a
workload that writes the coefficient tables often, or whose pilots come more
often, draws more.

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
  tables. At ss the minimum period is 11.241 ns for ``clk_sym`` (period
  11.904 ns) and 5.459 ns for ``clk_ring`` (period 40 ns) in the views of
  run 20 (release 2.0, run 19: 11.223 and 4.757 ns).

The worst port figures of the models, at a port transition of 0.15 ns and the
loads of section 10.4, are given in the following table, from the views of
release 2.1 (run 20), which passed the comparison with the flat block (24 of
24 rows at ss and at ff) and the abstract check (13 of 13). Setup and hold
are the times that the data must arrive before and stay after the clock edge
at the block's pin. A negative setup figure means the data may arrive after
the edge.

==============================  ==========  ===============  ===============
Ports                           Figure      ss, ns           ff, ns
==============================  ==========  ===============  ===============
``br<b>_*``                     setup       1.427            0.267
``br<b>_*``                     hold        1.812            0.777
``dec_*``                       clock to    3.380 to 4.170   1.279 to 1.559
                                output
``ring_in_*``                   setup       3.856            1.129
``ring_in_*``                   hold        0.314            0.167
``ring_out_*``                  clock to    2.083 to 3.335   0.755 to 1.200
                                output
``scan_in[7:0]``                setup       -0.596           -0.340
``scan_in[7:0]``                hold        1.752            0.740
``scan_out[7:0]``               clock to    3.970 to 6.122   1.458 to 2.177
                                output
``scan_in[8]``                  setup       0.567            0.146
``scan_in[8]``                  hold        -0.107           0.043
``scan_out[8]``                 clock to    2.546 to 2.836   0.858 to 1.015
                                output
==============================  ==========  ===============  ===============

Against release 2.0's models (run 19), the branch inputs need 0.32 ns more
setup at ss (1.105 ns there) and ``ring_in_*`` 0.88 ns more (2.979 ns), while
the latest ``dec_*`` output comes 0.09 ns earlier at ss (4.264 ns there).
The flat block met every budget of section 5.2 in sign-off (run 20).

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
its own sign-off on ``pdvc_shift.sdc`` (run 20: setup WNS +0.948 ns at ss and
hold WNS +0.134 ns at ff in shift mode). The top times its scan connections to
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
  1.1 and 33.5 fF. The largest difference seen is 5.6 ps, on ``dec_*`` at ss
  (run 20). The same comparison at port transitions of 0.05 and 0.4 ns, made
  once with a copy of the script on the views of the run 10 layout, gave at
  most 6 ps.
* SRAMs. No port path runs through an SRAM, so the typical-only view and its
  own derate add nothing.
* OCV. Both sides are derated alike. A derate lost or applied twice moves an
  output by 5 %, at least 0.042 ns on the fastest output (``ring_out_*``, early,
  at ff), which is 1.7 times the tolerance.
* Rounding. The model holds five significant digits, under 0.1 ps.

The results on the views of release 2.1 (run 20) are given in the following
table, as the largest difference of any row in each group. The two test pins
were untimed on both sides, as they must be.

============================  ====  ==========  ==========
Group                         Rows  ss, ps      ff, ps
============================  ====  ==========  ==========
``br<b>_*`` setup, hold       256   0.2         0.2
``dec_*`` late, early         68    5.6         1.9
``ring_in_*`` setup, hold     34    0.1         0.1
``ring_out_*`` late, early    34    1.9         1.4
``scan_*[7:0]``               32    2.9         1.6
``scan_*[8]``                 4     2.2         0.9
``rst_sym_n``                 4     0.3         0.3
``rst_ring_n``                2     0.1         0.1
============================  ====  ==========  ==========

Both corners passed with 24 passed and 0 failed, as they did on the views of
runs 13 and 19. ``make model-compare-moved`` runs the comparison on a copy of
the ss model whose setup arc on ``br2_i[7]`` is moved 0.1 ns later, and
succeeds only when the check fails on that arc. It was not run on release
2.1's views. On the views of run 13 it ended as follows.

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

On the views of release 2.1 (run 20) all 13 items passed, as they did on
those of runs 13 and 19. OpenROAD read the abstract of run 13 back with 66
``VDD`` and 68 ``VSS`` squares. ``make lef-check-moved`` runs the check on a
copy with ``dec_valid`` moved 10 um north and the first ``VDD`` square taken
out, and succeeds only when both faults are found. On the views of run 13 it
ended with ``FAIL pin shapes`` (219 of 220 equal), ``FAIL VDD pin`` (65 end
squares, 1 missing), ``FAIL VDD feed points`` and ``10 passed, 3 failed``. It
was not run on release 2.1's views.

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
never a larger one (Pabna-DVC design review, section 6, F1). Releases 2.0 and
2.1 keep this behaviour. Their clock gates close on a workload that leaves
the register ring idle. Coefficient writes and denser pilots open them more
often and draw more power than section 9 gives.

13 Sign-off state
=================

Release 2.4 gave SIGNOFF PASS in modes ``func`` and ``shift`` (run 30), from
``make signoff`` in a clean clone beside the locked limits, with 29 checks
passed; frozen, rebuilt, levels, faults and record did not apply. Every
check of the project's own passed: the clock check on sign-off's
parasitics, the floorplan and scan check on the final layout (72 of 72), the
planted spare and chain faults, the scan shift through all nine chains, the
four-state reset check and the size variants. With the release bars on the
same build it gave SIGNOFF PASS (30 checks, record 25 of 25). Run 29's earlier layout of the same RTL
failed the floorplan check's spare reach item for one cell and was not
released.

Release 2.1 gave SIGNOFF PASS in modes ``func`` and ``shift`` (run 20), from
``make signoff`` in a clean clone beside the locked limits, with 29 checks
passed and goals 15 of 15. The checks frozen, rebuilt, levels, faults and
record did not apply. With the release bars on the same build it gave
SIGNOFF PASS (30 checks, record 25 of 25, release true). Every check of the
project's own passed: the clock check on sign-off's parasitics, the
floorplan and scan check (70 of 70), the scan shift through all nine chains,
the four-state reset check (2,000 cycles, no mismatch and no unknown) and
the size variants.

Release 2.2, the change of section 15.6 on that layout, ended SIGNOFF OPEN
in run 24, from ``make change-signoff`` in a clean clone: every check passed
but the frozen check's li1 and mcon items (46 pin contacts) and the goal of
+0.30 ns of setup at ss (+0.066 ns), which stand in ``tb/pending``, so the
release bars fail on them. Its own checks passed but the floorplan check's
reach item, which fails for 6 cells of release 2.1's final layout (section
15.3). Release 2.1 therefore stays the signed-off release.

The first sign-off of release 2.1's build failed its own scan shift step, which
reported 191 scan flops in no chain. All of them were spare flops. The step
now takes the spare flops apart and fails where one stands in a chain, and a
second sign-off of the same build, with no stage redone, passed.

The main figures of both builds from RTL are given in the following table.
Setup is taken at ss and hold at ff, in both modes.

=========================================  ========================  ========================
Figure                                     Release 2.0, run 19       Release 2.1, run 20
=========================================  ========================  ========================
Setup WNS, ``func`` and ``shift``          +0.611, +0.611 ns         +0.664, +0.948 ns
Hold WNS, ``func`` and ``shift``           +0.121, +0.126 ns         +0.120, +0.134 ns
Clock gates, setup and hold WNS            +2.908, +0.393 ns         +3.158, +0.383 ns
Unscheduled skew at ss, clock check        0.600 ns                  0.413 ns
Sign-off's clock skew                      0.570 ns                  0.394 ns
Latest insertion at ss, clock check        3.160 ns                  3.220 ns
Port skew                                  0.140 ns                  0.105 ns
Clock slew at tt                           143.3 ps                  141.6 ps
Hold cells in the final layout             597, 2,809 um2, 0.38 %    686, 3,462 um2, 0.46 %
Cell area, final                           743,414 um2               758,496 um2
Placed cells                               71,198                    74,282
Utilization, final                         46.40 %                   46.70 %, 46.35 % without
                                                                     the spares
Wire                                       4.19 m                    4.11 m
Router, antenna and DRC violations         0, 0, 0                   0, 0, 0
=========================================  ========================  ========================

In release 2.1 the worst setup path in function mode runs from
``u_frame.ipos[6]`` into ``u_interp1.g_i1[1].difference[15]``, and in shift
mode from the register ring's read address into ``u_regs.rdata``. The worst
hold check in function mode is the removal of the ring reset synchronizer's
output (``u_rst_ring.stage2_q``) at ``u_ring_node.word_tag_q``. All 341
clock gates are timed in both modes, and the 45 spare clock gates, whose
clocks are tied, are not. The unscheduled skew leaves 0.087 ns to the
release's goal of 0.50 ns and 0.187 ns to the specification's 0.6 ns limit
(Pabna-DVC clock tree, section 5), and the latest insertion stays under the
3.5 ns limit. The hold cells stay far under their budget of 8 % of the cell
area (Pabna-DVC clock tree, section 4). LVS was clean. Releases 2.0 (run
19), 1.1 (run 18) and 1.0 (runs 13, 16 and 18) gave SIGNOFF PASS on their own
builds. The following are estimates, weaknesses or were not checked.

* The SRAMs are timed from a typical view with a 10 % derate at ss and ff, and
  their power comes from that view (and the drop analysis takes the
  specification's 7 mW), so the drop and power figures are estimates. DRC and
  LVS take the SRAMs as black boxes, and run 20's DRC did not check density.
* The proof of the final netlist against the RTL is not complete in run 20.
  1,223 of 27,840 compare points rest on 20,000 random cycles, and both
  equivalence checks hold ``scan_en`` and ``test_mode`` at 0.
* Two mutants survive in run 20, as in release 2.0: 92 (``u_ring_node.idle``
  stuck at 1 in the logic of ``u_ring_node.req_addr``) and 108
  (``u_interp0.load_i3`` never reset).
* The spare cells are not covered by the test patterns (section 8), and the
  power of the gated register groups was not measured for release 2.1.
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

A change to release 2.1's function is made on the metal layers alone where
the spare cells can hold it (section 15). The spares within reach of the
changed logic are wired in on met1 to met4 and their vias, and every cell,
the lower layers and the met5 grid stay as built (section 15.5). A change is
too large for the spares when it needs more cells of a kind than the
clusters within reach hold, a kind that they lack, a sized cell, a new
diode, or a new flop that the test patterns must cover. Such a change is
an ECO on all layers, as release 1.1 was on release 1.0 (Pabna-DVC layout
flow, section 7.4), or a new build from RTL, as releases 2.0 and 2.1 were.
Release 2.0 holds no spares, so every change to it is made in one of these
two ways.

In every case the changed netlist is proven against the changed RTL, and the
whole sign-off and the clock check run on the changed layout. Release 2.1
leaves +0.664 ns of setup at ss and the LMS step into the weight registers
+1.257 ns (run 20), where release 1.1 had +0.013 ns. Its unscheduled skew
leaves 0.087 ns to the release's goal of 0.50 ns for the clock loads that a
change adds (section 15.5).

15 Spare cells
==============

15.1 Purpose
------------

Release 2.1 holds clusters of unused cells, placed with the design before
routing. A later fix to the function can then be made by wiring spares in on
met1 to met4 and their vias, while the cells, the lower layers and the met5
grid stay as built. Release 1.1's change, made on release 1.0's layout
without spares, added 8,548 cells (run 18). A fix that needs more of a kind
than the clusters within reach hold is still made as in section 14.

15.2 Mix
--------

The mix follows the one functional change that the block has had, release
1.1's, and the fixes that its open findings would need.

**Release 1.1's patch.** Release 1.1 added the settle of a joining branch
(Pabna-DVC block specification, section 2.9) to release 1.0's final layout as
a functional ECO. The patch copied every changed cone of the new netlist
whole, so its cells are those of a fresh synthesis of the changed logic, not
the fewest that the change needs. Synthesis of the two releases differs by
3,230 cells (run 15). The counts below come from the ECO stage's report and
edit list (run 18), which the rebuild of release 1.1 at its commit in run 19
repeated. The 6,119 logic cells that the patch copied in are given by kind
in the following table, with the masters that synthesis chose.

===========================  ==========================================  =====  ======
Kind                         Masters                                     Cells  Share
===========================  ==========================================  =====  ======
NAND2                        ``nand2_1`` to ``_8``, ``nand2b``           1,383  22.6 %
AOI and OAI of 4 or more     ``o22ai``, ``o221ai``, ``a22oi``,           872    14.3 %
inputs                       ``o2bb2ai``, ``a22o``, ``a221oi`` and 25
                             others
NOR2                         ``nor2_1`` to ``_8``, ``nor2b``             686    11.2 %
INV                          ``inv_1`` to ``_8``, ``clkinv_4``           656    10.7 %
OAI21                        ``o21ai_0`` to ``_4``, ``o21bai``           639    10.4 %
XOR2, XNOR2                  237 ``xor2``, 272 ``xnor2``                 509    8.3 %
AOI21                        ``a21oi``, ``a21boi``                       326    5.3 %
Full adder                   ``fa_1``, ``fa_2``                          283    4.6 %
NAND, NOR, AND, OR of 3      ``nand3`` (119), ``and3``, ``nor3``,        235    3.8 %
or 4 inputs                  ``nand4`` and others
AO21, OA21                   ``a21o``, ``o21a``, ``a21bo``, ``o21ba``    189    3.1 %
AND2                         ``and2``, ``and2b``                         108    1.8 %
BUF                          ``buf``, ``clkbuf``                         104    1.7 %
OR2                          ``or2``, ``or2b``                           68     1.1 %
Majority                     ``maj3``                                    57     0.9 %
MUX2                         ``mux2``                                    2      0.0 %
XNOR3                        ``xnor3``                                   2      0.0 %
===========================  ==========================================  =====  ======

Of the 872 larger AOI and OAI gates, 528 are of the OAI type and 344 of the
AOI type, so with OAI21 and AOI21 the patch holds 1,167 OAI gates against
670 AOI gates. The 98 registers were all flops with an asynchronous reset
(93 ``dfrtp_1`` and 5 ``dfrtp_2`` after synthesis, scan flops after the
swap), all in the combiner's settle: 68 interval error bits, 16 transfer
bits, 4 each of the first set and the pending set, 2 each of the joiner and
the donor, and the steady and transfer flags. No flop without reset and no
clock gate was added.

The stage then added 2,283 repair cells, for setup (2,007), slew and load
(196), hold (77) and antennas (3), and 51 clock cells (27 leaf buffers for the
new registers and 24 loop delay cells). The repair cells are given by drive
in the following table.

==========  =====  =======  =======  =======  ==============
Cells       All    Drive 1  Drive 2  Drive 4  Drive 6 to 16
==========  =====  =======  =======  =======  ==============
Buffers     1,401  544      616      123      118
Inverters   879    235      396      133      115
Diodes      3
==========  =====  =======  =======  =======  ==============

Repair also sized 3,018 of the 6,119 copied cells above the drive that
synthesis gave them. A change on the metal layers cannot size a cell, so a
spare that drives a long net needs a spare buffer or inverter in front of its
load.

**Open findings.** Three findings of the design review are open and would
change logic if fixed: G3 and G5 of the clock gating review and F1 of the
settle review (Pabna-DVC design review, sections 6 and 7). The cells that
each fix would need are sketched in the following table, with the unit and
its place on the die. None of these fixes has been made.

=======  ==========================  ============================================  ===========================
Finding  Unit and place              Change                                        Cells
=======  ==========================  ============================================  ===========================
G3       ``u_intake<b>`` bank        A flop with reset holds ``BR_EN[b]`` of the   per branch 1 flop with
         controls, beside each       edge before. Two NAND2 add to the read        reset, 2 NAND2 and 1 INV,
         branch's SRAMs              select the edge that samples ``BR_EN[b]``     so 4, 8 and 4 in all
                                     high again while the drain count runs.
G5       ``u_ring_node`` held        None while the held access has no reset.      none, or the tie cell
         access, ``u_regs`` table    Were it reset, its reset pins would be
         write strobe to the         moved to the tie cell's high output.
         interpolators' word
         gates, north of the
         centre
F1       ``u_combiner`` settle,      While ``first & ~pending`` holds a single     3 NAND2, 3 NOR2, 5 AND2,
         centre of the band          branch, the joiner's grade is raised one      6 INV, 4 XOR2 and 4 OAI21,
                                     step (2 to 1, 3 to 2). Nine gates find that   no flop
                                     case, and four gates per branch recode the
                                     branch's share select.
=======  ==========================  ============================================  ===========================

The sketches follow the findings as written, and a bench case should decide
G3 and G5 before any change, because a reading of the RTL suggests that
neither arises there. The intake registers its read select from ``br_en |
drain > 1``, which stays active through a disable shorter than the 320-cycle
drain (G3). The ring node's held address, write data and write flag have no
reset and are built from enable flops without reset, so a ring reset leaves
the address where the pending write needs it (G5). F1 changes the settle rule,
which the specification and the model must take first. Its sketch brings the
finding's joiners at 36 and 34 dB to grades 1 and 2 and still gives none to
the joiner at 30 dB, and it lengthens the path into the transfer register by
two gates, whose slack was not checked.

**Mix.** The patch and the sketches give the mix of the following table, per
cluster of average size. Every kind is one that the design already uses.

=================  ===========  ===============================================================
Master             Average      Reason
=================  ===========  ===============================================================
``inv_2``          2            656 logic inverters (10.7 %) and 631 repair inverters at drive
                                1 or 2. An inverter also turns a NAND2 into an AND2 or an
                                OAI21 into an OA21.
``inv_4``          1            133 repair inverters at drive 4, for loads that a drive-2
                                cell cannot take
``buf_2``          1            1,160 repair buffers at drive 1 or 2
``buf_4``          1            241 repair buffers at drive 4 and above
``nand2_1``        3            the commonest kind of the patch (22.6 %), twice NOR2, and 11
                                of the sketches' 41 cells
``nor2_1``         2            11.2 % of the patch, and the one-hot test of F1
``and2_1``         1            1.8 % of the patch, and 5 in F1
``or2_1``          1            1.1 % of the patch, where a NOR2 and an inverter would take
                                two cells
``xor2_1``         1            8.3 % of the patch with XNOR2, plus two per full adder, and 4
                                in F1
``xnor2_1``        1            as ``xor2_1``
``a21oi_1``        1            5.3 % of the patch, 670 AOI gates in all
``o21ai_1``        2            10.4 % of the patch, 1,167 OAI gates in all, and 4 in F1
``mux2_1``         1            the hold multiplexer of a spare flop, which has no enable pin
``sdfrtp_1``       2            all 98 registers of the patch were flops with reset, and G3
                                needs one in each intake. With its reset pin high it also
                                serves as a flop without reset.
``sdlclkp_1``      1 in the     needed by neither the patch nor the sketches, and kept for a
                   busy units   change that adds a gated register group or holds several
                                spare flops, as the design does
``conb_1``         1            tie cell of the cluster
=================  ===========  ===============================================================

The clusters are built from two sets, so that their size can follow the
logic they serve. Every cluster holds the basic set, one cell of every kind
above but the clock gate and the tie cell (112.6 um2). The added set holds
the kinds that the patch and the sketches need most often: one ``inv_2``,
two ``nand2_1``, one ``nor2_1``, one ``o21ai_1`` and one ``sdfrtp_1`` (51.3
um2). A cluster with one added set holds the average mix of the table. The
MUX2 and the clock gate are not supported by the patch or the sketches. They
are kept because a spare flop, unlike the design's own enable flops, must
otherwise load on every edge. No spares could have held release 1.1's
change: at 3 % of release 2.0's 0.743 mm2 of standard cells (run 19), this
mix gives about 2,800 cells, against the 8,548 that the change added.

15.3 Placement
--------------

The clusters are placed after global placement, the scan stitch and the
placement repair, and are legalized with the design (Pabna-DVC layout flow,
section 5). They follow the rules of the following table.

==========================  ===============================================================
Rule                        Value
==========================  ===============================================================
Reach                       every standard cell within 150 um of a cluster that holds
                            every kind
Spread                      over the logic in proportion to its cell area, denser in the
                            units of the sketched fixes: the combiner, the branch gates
                            and intake control, the ring node and register file, and the
                            interpolators with their coefficient writes
Clock gate                  in the clusters whose cells lie mostly in those units
Excluded                    SRAM channels, the SRAMs' keep-outs and the pin bands along
                            the core's edges
Spare area                  1 % to 3 % of the standard-cell area
==========================  ===============================================================

The spares of release 2.1 are given in the following table, from the place
stage of run 20 (``place/spares.rpt``) and the release run's final layout.

==========================  ===============================================================
Item                        Value
==========================  ===============================================================
Clusters                    106, each within 150 um of its cells (map below)
Clusters with a clock gate  45
Added sets                  85, 0 to 3 a cluster
Spare cells                 2,039 cells, 17,141 um2, and 106 tie cells, 398 um2
Share of cell area          2.63 % of the 652,699 um2 of placed logic (2.69 % with the tie
                            cells), and 2.26 % of the final standard-cell area of 758,496
                            um2 (2.31 % with the tie cells)
Utilization                 44.94 % after placement with the spares, 44.59 % without, and
                            46.70 % in the final layout with the spares, 46.35 % without
Reach                       every standard cell outside the SRAM channels within 150 um of
                            every kind of one cluster; 213 cells in the channels lie further,
                            up to 450 um
==========================  ===============================================================

The spares by master are given in the following table.

=====================  =====  ==========
Master                 Cells  Area, um2
=====================  =====  ==========
``inv_2``              191    716.9
``inv_4``              106    663.1
``buf_2``              106    530.5
``buf_4``              106    795.8
``nand2_1``            276    1,036.0
``nor2_1``             191    716.9
``and2_1``             106    663.1
``or2_1``              106    663.1
``xor2_1``             106    928.4
``xnor2_1``            106    928.4
``a21oi_1``            106    530.5
``o21ai_1``            191    955.9
``mux2_1``             106    1,193.6
``sdfrtp_1``           191    5,974.5
``sdlclkp_1``          45     844.6
``conb_1`` (tie)       106    397.9
=====================  =====  ==========

The cells in the SRAM channels that no cluster reaches within 150 um are the
bank-side address and control registers and the drivers of the SRAM address
pins, which stand within about 30 um of their pins, and the buffers of the
ring pins at the north end of the middle channel. A fix there takes its spares from the clusters at the channel's
mouth.

.. figure:: pdvc_spares.png

   Spare-cell clusters of release 2.4 on the placed layout (``make
   spare-map``, drawn by ``flow/spare_map.py``): cell density in grey, SRAMs
   in blue, each full cluster a square, red where it holds a clock gate and
   orange otherwise, inside a circle of its 200 um reach, and each logic
   cluster a green square inside a circle of its 80 um reach.

15.4 Names and ties
-------------------

A script finds the spares by name. Every spare's instance name starts with
``spare_``, the cluster number and the master, as ``spare_c07_nand2_1``, and
a copy number follows from 0. The cluster's tie cell is ``spare_c07_tie``,
and its nets are ``spare_c07_low`` and ``spare_c07_high``. The pins of an
unused spare are tied as the following table gives.

=====================  =====================================  ======================
Spare                  Pins                                   State
=====================  =====================================  ======================
``sdfrtp_1``           ``CLK``, ``D``, ``SCD``, ``SCE``       low
``sdfrtp_1``           ``RESET_B``                            high
``sdlclkp_1``          ``CLK``, ``GATE``, ``SCE``             low
every other spare      every input                            low
every spare            every output                           open
=====================  =====================================  ======================

The spares carry ``dont_touch``, so that no repair step sizes, moves or
removes them, except the flops, because a flop with ``dont_touch`` set stops
the clock tree builder. The tie nets carry it too. No spare flop is in
a scan chain, and the scan shift step of sign-off fails where one is. The
hand-off netlist of release 2.1 holds all 2,145 spare and tie cells (run 20).

15.5 Use in a later change
--------------------------

A spare is wired in by changing the netlist under the spare's own name. Each
input that the fix uses is cut from the tie net and joined to its new net,
and the output drives the new load. The router then routes only the changed
nets, the tie nets among them, with every cell locked as the ECO stage does
(Pabna-DVC layout flow, section 7.3). No diode can be added, so an antenna
violation on a new wire must be mended by a jump to a higher layer. No cell
can be sized either, so a weak spare that drives a long net gets a spare
buffer. The changed netlist is proven against the changed RTL, and the whole
sign-off and the clock check run on the changed layout.

A spare flop gets its clock from the output net of the nearest leaf buffer
of the clock tree. Its ``CLK`` is cut from the tie net and joined to that
net. The leaf must carry the clock that the flop needs. ``clkbuf_leaf_*``
cells under the quadrant taps carry the free ``clk_sym``, those under a
branch gate that branch's gated clock, the unit gate buffers
``clk_unit_*`` their unit's gated clock, and the leaves of ``clk_ring``'s
own tree the ring clock. ``RESET_B`` stays high, or is joined
to the domain's reset net where the flop needs a reset. ``SCD`` and ``SCE``
stay low, so the flop shifts in no chain and is not covered by the test
patterns. A spare clock gate is wired the same way, with ``SCE`` joined to
``scan_en`` so that it opens in shift mode.

The added load makes the leaf buffer slower, and every sink of that leaf
moves later with the new flop. The following table estimates the delay
change for the commonest leaf and unit buffers of release 2.1, counted in its
hand-off netlist (run 20) as the buffers and inverters whose output drives
register, clock gate or SRAM clock pins. The delays come from the kit's
Liberty at ss (1.60 V, 100 C), with an input slew of 0.2 ns. Each buffer's
load is taken as its mean fanout at 2.34 fF per clock pin and about 12 um of
wire per sink, and the new wire as 0.2 fF/um. The columns give the change for
the flop's pin alone and with 50 or 150 um of new wire. These are estimates,
not extractions.

====================  ======  ======  =======  =========  =========  ==========  ================
Buffer                Cells   Sinks   Load     Pin only   50 um      150 um      Slew at ss,
                                                                                 before, after
====================  ======  ======  =======  =========  =========  ==========  ================
leaf ``buf_6``        94      7.6     36 fF    +4 ps      +21 ps     +54 ps      132, 227 ps
leaf ``inv_4``        59      6.9     33 fF    +5 ps      +28 ps     +73 ps      157, 285 ps
leaf ``clkinv_4``     48      7.1     34 fF    +5 ps      +28 ps     +73 ps      133, 237 ps
leaf ``buf_4``        48      5.4     26 fF    +6 ps      +29 ps     +77 ps      134, 267 ps
leaf ``buf_2``        48      2.2     10 fF    +12 ps     +58 ps     +143 ps     102, 339 ps
leaf ``clkinv_2``     36      5.5     26 fF    +10 ps     +55 ps     +143 ps     197, 417 ps
leaf ``clkbuf_1``     33      1.7     8 fF     +25 ps     +130 ps    +339 ps     170, 757 ps
leaf ``buf_8``        21      10.3    49 fF    +3 ps      +16 ps     +42 ps      141, 217 ps
unit ``clkbuf_8``     271     14.1    67 fF    +4 ps      +20 ps     +52 ps      200, 278 ps
unit ``clkbuf_16``    61      29      137 fF   +2 ps      +12 ps     +31 ps      233, 278 ps
====================  ======  ======  =======  =========  =========  ==========  ================

The new wire's own delay to the flop is under 3 ps at 150 um. With up to 150
um of wire, a flop therefore costs 31 to 77 ps of skew on a buffer of drive
4 or more, about 0.14 ns on a drive-2 leaf and 0.34 ns on a ``clkbuf_1``
leaf. Release 2.1's tree has more of these weak leaves than release 2.0's
had, which held 3 ``buf_2`` leaves and estimated its common leaves at 25 to
75 ps by the same method (run 19). The unscheduled skew of 0.413 ns (run 20)
leaves 0.087 ns to release 2.1's goal of 0.50 ns, so a leaf of drive 6 or
more is taken where one is near, and a weak leaf only where its sinks arrive
early enough to leave room. The clock slew must stay within sign-off's
150 ps at tt, where slews are about 0.63 of those at ss (Pabna-DVC clock
tree, section 1), which is about 0.24 ns at ss. By the table, 150 um of new
wire takes the ``inv_4`` and ``buf_4`` leaves and both unit buffers past that
figure and brings ``clkinv_4`` to it, while the ``buf_6`` and ``buf_8``
leaves stay within it.

15.6 Release 2.2's change
-------------------------

Release 2.2 is the first change made from the spares (Pabna-DVC layout flow,
section 7.5; runs 23 and 24). It raises the settle's grades 2 and 3 by one
step while a single branch stays (Pabna-DVC block specification, section
2.9). It uses 31 spares of three clusters, by kind as the following table
gives: 8 ``nand2_1``, 6 ``nor2_1``, 4 ``inv_2``, 3 ``inv_4``, 3 ``o21ai_1``, 2
``or2_1``, 2 ``buf_4``, 1 ``buf_2``, 1 ``xor2_1`` and 1 ``mux2_1``. No flop and
no clock gate is used, so the clock tree and the scan chains are release
2.1's. The distance is taken from the spare's centre to the driver of the
logic that it joins, along the axes.

=========  ==============================================  =======  ========  ===============================
Cluster    Spares used                                     Count    Distance  Logic joined
=========  ==============================================  =======  ========  ===============================
c48        3 ``nand2_1``, 2 ``nor2_1``, ``xor2_1``,        11       119 to    single-reference test, beside
           ``or2_1``, ``inv_2``, ``mux2_1``, ``buf_4``,             144 um    the reference bits
           ``inv_4``
c11        3 ``nand2_1``, 2 ``nor2_1``, 2 ``inv_2``,       10       95 to     grade conditions of branches 0
           ``or2_1``, ``o21ai_1``, ``inv_4``                        139 um    and 3
c36        2 ``nand2_1``, 2 ``nor2_1``, 2 ``o21ai_1``,     10       37 to     grade conditions of branches 1
           ``inv_2``, ``inv_4``, ``buf_4``, ``buf_2``               110 um    and 2
=========  ==============================================  =======  ========  ===============================

The spares left in those clusters are given in the following table. Every
other cluster keeps all of its spares, 2,008 of the 2,039 in all.

=========  =========================================================================
Cluster    Spares left
=========  =========================================================================
c48        2 ``o21ai_1``, 2 ``sdfrtp_1``, ``inv_2``, ``and2_1``, ``xnor2_1``,
           ``a21oi_1``, ``buf_2``
c11        2 ``sdfrtp_1``, ``o21ai_1``, ``and2_1``, ``xor2_1``, ``xnor2_1``,
           ``a21oi_1``, ``mux2_1``, ``buf_2``, ``buf_4``
c36        2 ``sdfrtp_1``, ``inv_2``, ``nand2_1``, ``and2_1``, ``or2_1``,
           ``xor2_1``, ``xnor2_1``, ``a21oi_1``, ``mux2_1``
=========  =========================================================================

The change alters the masks of met1, via, met2, via2, met3, via3 and met4,
and at the pins that it rewires the masks of li1 and mcon: each used spare's
output had no contact, and the router placed the contacts of the rerouted
nets anew, 46 of them new or moved. The cells, fill and taps (the base
layers up to licon), via4 and met5 are release 2.1's. A later change that
must hold mcon needs spares whose outputs already carry a contact and a
short met1 stub, which release 2.1's do not.

15.7 Release 2.3's spares
-------------------------

Release 2.3 lays release 2.0's RTL out again with spares that a change can
reach on met1 to met4 alone, and whose nearest gates lie within the wire
that a spare can drive in the setup margin.

**Reach.** Release 2.2's 49 nets into and out of its 31 spares (run 23),
timed at ss on sign-off's parasitics, give the delay that a routed wire adds
to a stage, the driver's delay and the next stage's delay from the slower
slew together, with the 1.05 late derate. The routed wires carry 0.201 fF/um
and run 1.39 times the straight distance from the driver to its farthest
pin. The following table gives the routed wire that adds 0.30 ns for each
kind of driver and the straight distance that it spans (run 27).

==================================================  ====  =====  ========  ========
Driver                                              Nets  ps/um  Wire at   Distance
                                                                 0.30 ns
==================================================  ====  =====  ========  ========
drive 1, spare masters (``nand2_1``, ``or2_1``,      24    3.51   82 um     59 um
``mux2_1``)
drive 1, every master that fed a spare              31    4.17   69 um     49 um
``nor2_1``, ``o21ai_1``, ``xor2_1``                 10    6.73   42 um     30 um
drive 2, ``inv_2`` and ``buf_2``                    6     1.63   176 um    127 um
drive 4, ``inv_4`` and ``buf_4``                    6     0.98   291 um    209 um
==================================================  ====  =====  ========  ========

A change has two legs, from the logic to the spare and from the spare back.
Both within 0.30 ns would put a cluster within about 35 um of every cell,
and a drive-1 return leg alone within 59 um, some 700 clusters. Even the
smallest useful set of gates (an ``inv_2``, two ``nand2_1`` and a ``nor2_1``
with their tie cell, 18.8 um2) then takes about 13,000 um2 beside the larger
kinds, over the 3 % of the cell area that the spares may take. The logic
clusters are therefore placed within 80 um of every cell, the reach that the
area allows. At 80 um a drive-2 return leg adds 0.19 ns, within the margin,
and a drive-1 leg 0.41 ns, so a change that drives back far ends on the
cluster's ``inv_2``, as release 2.2's attempts 3 to 6 did (run 23). The
``nor2_1`` serves local legs. The larger kinds, the ``o21ai_1`` and the
spare flop stand in full clusters within 200 um, the straight distance that
a drive-4 leg spans in the margin (209 um in the table), where release 2.1
had 150 um.

**Channels.** The floorplan check holds every cell of the final layout that
stands in an SRAM channel within 155 um of the channel's mouth, the 200 um
reach less a 45 um allowance, to the reach of a full cluster, since a
cluster just outside the mouth can serve it. Release 2.3's plan served no
bin inside a channel, so a cell that the clock tree or repair put there was
served only by chance, and in release 2.4's first layout a hold buffer 153
um inside the mouth of channel 2a-2b stood 201.0 um from the nearest full
cluster (run 29). Release 2.4 serves those bins too and offers a site 26 um
outside each mouth, so each of the six mouths holds a full cluster. On its
final layout the 563 channel cells within 155 um of a mouth lie at most
188.6 um from every kind of a full cluster (the distance to the cluster's
centre plus its radius). 74 cells deeper in the channels lie up to 433 um
away, which the check allows (run 30).

**Use in a change.** Release 2.2's change made on release 2.3's final layout
as a trial (run 28) took 37 spares, 21 of them for the eight raised grade
halves, which all lie in a box of 55 by 80 um. The two logic clusters within
50 um of that box hold eight gates, so the rest of the halves stood 60 to
125 um away, and the best of the plans tried missed setup at ss by 1.04 ns
with li1 and mcon held. A change that puts more than about eight gates at
one spot should count on the full clusters' drive-4 cells for its long legs
and on spares up to 125 um away.
