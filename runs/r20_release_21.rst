.. ===========================================================================
.. r20_release_21.rst : spare cells, clock skew margin and release 2.1
.. ===========================================================================

=====================================================
Run 20: spare cells, clock skew margin, release 2.1
=====================================================

1 Cause
=======

Release 2.0 (commit ``63ceba1``, run 19) holds no spare cells, so every later
change to its layout is an ECO on all layers. Its unscheduled skew at ss was
0.600 ns against the 0.6 ns limit, which leaves nothing for a later change
that clocks a new flop from a leaf buffer. Release 2.1 lays release 2.0's
RTL (frozen at ``134a124``) out again with spare-cell clusters and gives back
margin in the clock tree. Its goals are an unscheduled skew of at most
0.50 ns at ss on sign-off's parasitics, every SRAM offset within the flow's
0.075 ns aim, insertion at most 3.5 ns, setup at least +0.30 ns at ss and
hold at least +0.10 ns at ff in both modes, and release 2.0's power goals.

2 Spare cells
=============

The mix follows release 1.1's functional patch and gate-level sketches of
the fixes for G3, G5 and F1 (Pabna-DVC integration notes, section 15.2). The
stage ``flow/spares.tcl`` runs in the place stage after placement repair and
chooses cluster sites greedily over a 10 um bin map of the cells (Pabna-DVC
layout flow, section 5.3).

The first placement with spares put them right after the scan stitch. The
floorplan check's reach item failed with 97 cells more than 150 um from a
whole cluster, the port buffers and repair cells that came after the step,
among them ``scan_out_buf_8`` and ``input4112``. With the step after repair
it failed again with 43 cells, the ring pins' buffers and ``rebuffer39`` at
the north end of the middle channel, 242 to 249 um from the nearest cluster,
because the channel lies under a soft placement blockage that no site may
take. The middle channel is now treated as the other SRAM channels are, and
the cells in channels are counted apart. The third placement passed:

.. code-block:: text

   PASS  spare clusters               106 clusters, 0 without every kind
   PASS  spare ties                   0 spare pins off their cluster's tie nets or driving a net
   PASS  spare sites                  0 spares in an SRAM channel, keep-out or pin band
   PASS  spare area                   17539.3 um2, 2.69 % of 652698.5 um2 of other standard cells, target 1 to 3 %
   PASS  spare reach                  0 of 61597 cells beyond 150 um of a whole cluster ; 213 in SRAM channels beyond it, at most 450 um
   70 passed, 0 failed

The check was seen to fail on a copy of that placement with one ``xor2_1``
of cluster c01 removed, an input of ``spare_c02_nand2_1_0`` cut from its tie
net and ``spare_c03_inv_2_0`` moved onto the branch 0 bank A SRAM:

.. code-block:: text

   FAIL  sram keep-out                1 cells within 5.0 um of an SRAM spare_c03_inv_2_0
   FAIL  spare clusters               106 clusters, 1 without every kind {c01 lacks xor2_1}
   FAIL  spare ties                   1 spare pins off their cluster's tie nets or driving a net spare_c02_nand2_1_0/A
   FAIL  spare sites                  1 spares in an SRAM channel, keep-out or pin band spare_c03_inv_2_0
   FAIL  spare reach                  171 of 61597 cells beyond 150 um of a whole cluster _054439_ _055155_ _055347_; ...
   65 passed, 5 failed

The spares by master, from ``place/spares.rpt`` of the release build:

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

The placement at 4 threads and the release run's at 8 gave the same
``place/spares.rpt``: 106 clusters, 45 with a clock gate, 85 added sets,
2,039 spare cells of 17,141 um2 and 106 tie cells of 398 um2 (2.63 % of the
placed logic, 2.69 % with the ties), and 44.94 % utilization after placement
against 44.59 % without the spares. The placed netlist with the spares was
proved equal to the RTL (``make equivalence``, 27 s), and ``make early``
passed (lock, constrained, sdc, exceptions, placement). ``signoff run --only
equiv,rtl,structure,crossings,electrical,clocks`` on the first routed layout
with spares passed every item of the four checks that had ended when it was
read (structure 6 of 6, equiv 6 of 6, crossings 9 of 9, electrical 19 of 19,
clocks 16 of 16).

3 Clock skew
============

3.1 Diagnosis
-------------

The clock check on release 2.0's layout with run 19's sign-off parasitics
names the two ends of the 0.600 ns: ``u_intake1.rd_a_q[14]`` at 2.523 ns
and ``u_intake0.wr_index[1]`` at 3.123 ns. Grouped by tree, every register
but ``u_intake1``'s capture registers lay between 2.618 and 3.123 ns:

=========================================  =====  ========  ========
Registers, release 2.0 (sign-off SPEF)     Count  Earliest  Latest
=========================================  =====  ========  ========
``u_intake1`` gated tree, with the         175    2.523     3.053
capture registers on their own buffer
``u_intake3`` gated tree                   175    2.694     2.735
``u_intake2``, ``u_intake0`` gated trees   350    2.824     2.864
one flop of a unit gate with no buffer     1      2.618     2.618
(``u_cordic.g_stage[7]...y_q[19]``)
every other register                       8,201  2.821     3.123
=========================================  =====  ========  ========

Two causes stand out. The clock stage aimed every tree that holds the
SRAMs' capture registers 0.25 ns earlier than the rest, so that the SRAM pins
needed no cells of their own, and so spent 0.25 ns of the limit on them by
design. And the tree builder gave ``u_intake1``'s gated tree a first level
that ran from the branch point to (1938, 1442) um and back west, 0.34 ns
later than its mirror image ``u_intake3`` (3.355 against 3.016 ns before
balance, global-route estimate), so that tree could not reach its lead and
the stage moved that bank's capture registers to a buffer higher in the
tree. A gate with fewer than four flops had no buffer, which put its flop
0.2 ns ahead of the rest.

3.2 Trials
----------

Each trial built the trees on release 2.1's placement and read every tree's
mean at ss on global routes, before balance (``cts.tcl`` cut after the tree
build, at 8 threads unless given).

=====  ================================================  ====================================================
Trial  Change                                            Tree means, ns
=====  ================================================  ====================================================
A      intake gates at their registers' centre, fed by   intake trees 3.37 to 3.78 (at the branch point 2.96
       a buffer of their own at the branch point         to 3.38); derotators 3.03 to 3.40
B      gates at the branch point, no lead (6 threads)    taps 3.01 to 3.78: north-west 3.78, north-east
                                                         3.69, south-west 3.49
C      B with the builder limited to ``clkbuf_8`` and    3.48 to 4.18, every tree 0.3 to 0.4 later
       ``clkbuf_16``
D      C with 400 um between buffers (7 threads)         3.74 to 4.70
E, F   quadrant taps moved to their sinks' centre        north-west 3.63 and 3.70, south-west 3.79 and
       behind a feed buffer, all taps (E) or the         3.78: no gain
       ungated ones (F)
G      B's script on release 2.0's placement             north-west 3.26, north-east 3.40, 2.91 to 3.45 in
                                                         all, as in run 19
H      release 2.0's script on release 2.1's placement   north-west 3.79, north-east 3.72 (6 threads)
I      release 2.1's placement with the spares removed   north-east 3.14, north-west still 3.77
J      B, then north-west and north-east built again     north-west 3.16, north-east 3.05
       with clusters of 20 sinks and 60 um
K      sinks west of 700 um on taps beside the last      west taps 2.30 and 2.52, south-west gate tap 3.55
       trunk stage (6 threads)
L      every tree with clusters of 20 and 60 um          derotator 3 3.56, ``u_intake0`` 3.50 late instead
=====  ================================================  ====================================================

The late trees follow the placement, not the script (G and H), and are
chaotic in it: removing the spares mended one quadrant and not the other (I),
and the smaller clusters mend some trees and spoil others (L). Rebuilding a
late tree alone with the smaller clusters (J) mended both. The builder's
upper levels in the late north-west tree of A were ``inv_1``,
``clkinvlp_4`` and ``inv_2`` cells, where run 19's tree had ``clkinv_16``
and ``buf_8`` there.

3.3 Fix
-------

The clock stage of commit ``aa9b190`` balances every tree, the intake trees
too, to the latest tree mean, and gives each SRAM pin its offset from a sink
cell of its own, tried on the leaf and on the same-polarity net above it
with ten masters. The capture registers never move. A tree more than
0.10 ns later than the median is built again alone with the smaller
clusters, and the earlier build is kept. Every unit gate gets its buffer,
and a first balance cell that overshoots stays for the trim, where a tree
may end up to 0.08 ns after the latest mean. In the release run's clock
stage:

.. code-block:: text

   tree of clk_tap_ne: mean 3.748 ns against a median of 3.295 ns, 3.312 ns with smaller clusters, 3.312 ns kept
   tree of clk_tap_nw: mean 3.818 ns against a median of 3.295 ns, 3.204 ns with smaller clusters, 3.204 ns kept
   tree of clk_tap_sw: mean 3.558 ns against a median of 3.295 ns, 3.022 ns with smaller clusters, 3.022 ns kept
   tree of u_intake1.u_icg.g_drive4.u_cell: mean 3.463 ns against a median of 3.295 ns, 3.018 ns with smaller clusters, 3.018 ns kept

Balance then brought the 16 tree means from 2.919 to 3.321 ns to 3.265 to
3.418 ns (15 delay cells), against 3.20 to 3.47 ns in run 19, and every SRAM
pin came within the aim on its leaf net behind a cell of its own
(``clkbuf_1`` to ``clkdlybuf4s25_2``), at +0.203 to +0.287 ns on global
routes. The development build at 4 threads of placement and the release
build at 8 gave the same clock stage report.

The development build of ``aa9b190`` (flow's own extraction, ``make
clock-check``) gave an unscheduled skew of 0.413 ns (2.708 to 3.121 ns),
latest insertion 3.220 ns at ``u_intake2.u_bank_b.u_sram/clk0``, offsets
+0.193 to +0.309 ns after the ECO stage's trim, setup +0.663 ns at ss and
hold +0.120 ns at ff. Hold at ff came out of the route stage at +0.116 ns,
and the ECO stage, run for four SRAM offsets outside the aim, ended at
+0.120 ns.

The clock check's new goal was seen to fail on release 2.0's layout with
run 19's parasitics: ``MISS skew 0.600 ns among 8902 unscheduled registers,
over the release's goal of 0.50 ns``, exit 1.

4 Sign-off of release 2.1
=========================

4.1 The runs
------------

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran in a fresh clone of
commit ``aa9b190`` beside the locked limits, from an empty build folder. The
flow took about 24 minutes from synthesis to GDS, 15 of them in the clock
stage, and every stage's report equalled the development build's. The
sign-off command gave SIGNOFF PASS, but the project's own scan shift failed:

.. code-block:: text

   === scan-shift
   scan shift: 191 scan flops in no chain, first spare_c01_sdfrtp_1_0

The spare flops are scan flops, kept out of the chains by plan, and the
script took every scan flop outside a chain for a stitching fault. It now
counts the flops named ``spare_*`` apart and fails where one of them stands
in a chain (commit ``5c49f7c``); a chain list with
``spare_c01_sdfrtp_1_0`` added to chain 0 gave ``scan shift: 1 spare flops
in a chain``, exit 1. With that commit and the Makefile's default of 8
threads (``5273c87``), which change no input of any stage, ``make signoff``
ran again in the same clone and rebuilt nothing. The sign-off command ended
as follows::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 10 s
    PASS  bench        16 of 16 items passed, 14 s
    PASS  coverage     3 of 3 items passed, 20 s
    PASS  structure    6 of 6 items passed, 37 s
    PASS  crossings    9 of 9 items passed, 101 s
    PASS  antenna      1 of 1 items passed, 130 s
    PASS  equiv        6 of 6 items passed, 150 s
    PASS  grid         7 of 7 items passed, 176 s
    PASS  placement    4 of 4 items passed, 176 s
    PASS  macros       7 of 7 items passed, 186 s
    PASS  parasitics   3 of 3 items passed, 231 s
    PASS  electrical   19 of 19 items passed, 232 s
    PASS  corners      12 of 12 items passed, 236 s
    PASS  slack        45 of 45 items passed, 236 s
    PASS  clocks       16 of 16 items passed, 377 s
    PASS  constrained  19 of 19 items passed, 378 s
    PASS  exceptions   3 of 3 items passed, 378 s
    PASS  sdc          21 of 21 items passed, 379 s
    PASS  gatesim      24 of 24 items passed, 394 s
    PASS  power        4 of 4 items passed, 409 s
    PASS  routing      6 of 6 items passed, 436 s
    PASS  mutants      2 of 2 items passed, 470 s
    PASS  ir           2 of 2 items passed, 492 s
    PASS  rtl          7 of 7 items passed, 745 s
    PASS  lvs          10 of 10 items passed, 871 s
    PASS  drc          3 of 3 items passed, 1476 s
    PASS  goals        15 of 15 items passed, 0 s
    N/A   record       23 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS pdvc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every own step passed (``build/signoff/steps.tsv``): ``signoff-run``,
``clock-check-signoff``, ``floorplan-check`` (70 of 70), ``xprop`` (2,000
cycles, no mismatch, no unknown), ``p-variants`` and ``scan-shift`` (all
nine chains, 1,209 bits each, no mismatch; 9,115 scan flops and 191 spare
flops). The recorded figures were committed as ``10d1c2a``, the release
commit, and ``make views THREADS=6`` on the same build gave the LEF check 13
of 13 and the model comparison 24 of 24 at ss and at ff. The hand-off netlist
holds all 2,145 spare and tie cells.

``signoff run signoff/pdvc.toml --release --out build/signoff/pdvc.release
-j 8`` ran in the same clone at commit ``10d1c2a`` on the same build. It
ended as follows, with ``release`` true in its report; every figure of the
record equalled the committed one::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 10 s
    PASS  bench        16 of 16 items passed, 13 s
    PASS  structure    6 of 6 items passed, 32 s
    PASS  coverage     3 of 3 items passed, 95 s
    PASS  crossings    9 of 9 items passed, 97 s
    PASS  antenna      1 of 1 items passed, 139 s
    PASS  equiv        6 of 6 items passed, 146 s
    PASS  placement    4 of 4 items passed, 166 s
    PASS  grid         7 of 7 items passed, 173 s
    PASS  macros       7 of 7 items passed, 200 s
    PASS  parasitics   3 of 3 items passed, 231 s
    PASS  electrical   19 of 19 items passed, 232 s
    PASS  slack        45 of 45 items passed, 234 s
    PASS  corners      12 of 12 items passed, 234 s
    PASS  gatesim      24 of 24 items passed, 303 s
    PASS  clocks       16 of 16 items passed, 349 s
    PASS  constrained  19 of 19 items passed, 349 s
    PASS  sdc          21 of 21 items passed, 350 s
    PASS  exceptions   3 of 3 items passed, 351 s
    PASS  power        4 of 4 items passed, 391 s
    PASS  routing      6 of 6 items passed, 412 s
    PASS  mutants      2 of 2 items passed, 463 s
    PASS  ir           2 of 2 items passed, 467 s
    PASS  rtl          7 of 7 items passed, 710 s
    PASS  lvs          10 of 10 items passed, 863 s
    PASS  drc          3 of 3 items passed, 1514 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        15 of 15 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS pdvc: 30 passed; not applicable: frozen, rebuilt, levels, faults

4.2 Figures
-----------

=========================================  ===============================  ===============================
Figure                                     Release 2.1 (run 20)             Release 2.0 (run 19)
=========================================  ===============================  ===============================
Spare cells                                2,039 cells, 17,141 um2, and     none
                                           106 tie cells, 398 um2
Spare share of cell area                   2.26 % (2.31 % with the ties)    n/a
Setup WNS func: ss, tt, ff                 +0.664, +3.997, +4.747 ns        +0.611, +4.166, +4.759 ns
Setup WNS shift: ss, tt, ff                +0.948, +6.455, +8.624 ns        +0.611, +6.392, +8.628 ns
Hold WNS func: ss, tt, ff                  +0.391, +0.195, +0.120 ns        +0.394, +0.197, +0.121 ns
Hold WNS shift: ss, tt, ff                 +0.505, +0.236, +0.134 ns        +0.426, +0.218, +0.126 ns
Clock-gating checks, 341 gates             setup +3.158 ns at ss, hold      +2.908 ns, +0.393 ns
                                           +0.383 ns at ff
Unscheduled skew at ss (clock check)       0.413 ns (2.708 to 3.121 ns)     0.600 ns (2.523 to 3.123 ns)
Sign-off's ``clock_skew_ns``               0.394 ns                         0.570 ns
Latest insertion at ss                     3.220 ns, an SRAM pin            3.160 ns, an SRAM pin
SRAM offsets at ss (plan +0.25 ns)         +0.193 to +0.309 ns, 8 of 8      +0.199 to +0.315 ns, 8 of 8
                                           within the 0.075 ns aim          within the aim
Mean latency at ss (sign-off), port skew   2.787 ns, 0.105 ns               2.826 ns, 0.140 ns
Clock slew at tt                           141.6 ps                         143.3 ps
Hold and repair cells                      686, 3,462 um2, 0.46 %           597, 2,809 um2, 0.38 %
IR drop at tt                              5.91 mV (0.328 %) VDD, 6.16 mV   5.92 mV (0.329 %), 6.16 mV
                                           (0.342 %) VSS                    (0.342 %)
Utilization, final                         46.70 %, 46.35 % without spares  46.40 %
Cell area, final                           758,496 um2                      743,414 um2
Cells placed, with taps and fill           74,282                           71,198
Wire, vias                                 4.11 m, 657,613                  4.19 m, 648,671
Mutants, coverage                          30/30, 18/20; 100 % lines,       same
                                           99.0 % branches
=========================================  ===============================  ===============================

The offsets and insertion delay from the clock check on the release run's
sign-off parasitics (``reports/skew_plan.rst``, also in the hand-off views):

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

The three worst setup paths at ss in each mode, and hold paths at ff::

    func  ss setup  +0.664  u_frame.ipos[6] -> u_interp1.g_i1[1].difference[15]
                    +0.726  u_regs.pilot_q[6] -> u_combiner.error_i[13]
                    +0.819  u_frame.ipos[6] -> u_interp1.g_i1[1].difference[13]
    shift ss setup  +0.948  u_ring_node.req_addr[2] -> u_regs.rdata[9]
                    +0.968  u_ring_node.req_addr[8] -> u_regs.rdata[11]
                    +0.996  u_ring_node.req_addr[3] -> u_regs.rdata[5]
    func  ff hold   +0.120  u_rst_ring.stage2_q -> u_ring_node.word_tag_q[0] (removal)
                    +0.120  u_rst_ring.stage2_q -> u_ring_node.word_tag_q[2] (removal)
                    +0.120  u_rst_ring.stage2_q -> u_ring_node.word_tag_q[3] (removal)
    shift ff hold   +0.134  u_combiner.lms_i[2][0][2] -> u_combiner.lms_i[3][0][2]
                    +0.136  ring_in_data[4] -> u_ring_node.data_q[4]
                    +0.137  ring_in_data[15] -> u_ring_node.data_q[15]

Release 2.0's worst path in both modes, the register ring's read-back
``req_addr[5] -> u_regs.rdata[2]`` at +0.612 ns, now has +0.948 ns, and
the worst path at ss is a track difference of interpolator 1 at +0.664 ns.

4.3 Power
---------

The sign-off power check at tt on the workload, by group, against release
2.0 (mW):

======================  ===========  ===========
Group                   Release 2.1  Release 2.0
======================  ===========  ===========
Clock                   13.40        13.82
Sequential              18.83        18.74
Combinational           22.10        22.06
SRAMs                   69.14        69.13
Leakage, in the above   0.076        0.076
Cells and clock tree    54.32        54.62
All                     123.46       123.75
======================  ===========  ===========

The spares draw 8.6 nW, their leakage at tt, since their inputs are tied
and their clocks stopped, and ``flow/power_groups.py`` on the power report
counts 9,306 flops against 9,115, the 191 spare flops among them. The clock
tree draws 0.42 mW less than release 2.0's, which the power goals did not
need.

5 Not checked
=============

* No metal-only change was tried on the layout, so the spares' use (section
  15.5 of the integration notes) rests on the plan and the estimates there.
* The 213 cells deep in the SRAM channels lie beyond 150 um of a whole
  cluster, up to 450 um (section 2).
* The reason for the late trees of release 2.1's placement is not known; the
  rebuild mends them, and a tree that both builds leave late would raise the
  insertion delay of every register.
* The spare gates and flops are not timed, since their clocks are tied.
