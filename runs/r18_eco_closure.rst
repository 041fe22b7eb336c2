.. ===========================================================================
.. r18_eco_closure.rst : closing the release 1.1 ECO and its sign-off
.. ===========================================================================

=====================================================
Run 18: closing the release 1.1 ECO, and its sign-off
=====================================================

1 Cause
=======

Run 17 left release 1.1 with three sign-off misses and two misses of the
project's own checks (``signoff/pending`` at commit ``c817983``):

* setup at ss -0.380 ns on the LMS step into the weight registers;
* clock slew at tt of 193 ps on 7 clock pins of new registers, which hung on
  release 1.0's leaf nets;
* 7 phase-detector registers undecided in the equivalence proof against the
  patched copy's own netlist;
* utilization 47.05 %, over the floorplan check's 47 %;
* the offsets of ``u_intake1``'s two banks at +0.352 and +0.333 ns, outside
  the flow's aim of 0.075 ns around +0.25 ns.

The weight path of run 17 ran from ``u_combiner.error_q`` and ``pos_c4`` into
``weight[2][8]``. In release 1.0 the same path had +1.40 ns, and the copied
cone's wires were twice as long (1,957 against 875 um, Manhattan, from
launch to capture). The 0.4 ns between the error and weight registers'
clocks that run 17 reported is the derate of the on-chip variation: the
nominal arrivals of both were about 2.78 ns. Repair on global routes stopped
near -0.2 ns; rebuilding logic, high effort and power recovery gained
nothing there.

2 Changes
=========

* Netlist. ``flow/eco_diff.py`` also writes the patched netlist: release
  1.0's synthesized netlist with the same copied cones, new registers, moved
  register inputs and swept cells. The ECO's configuration proves it
  (``[files] synth``). On run 17's layout the equivalence check then passed
  6 of 6 items in 80 s, with ``signoff run --only equiv``.
* Clock of the new registers. Each group of up to twelve new registers
  within 100 um gets a leaf buffer of its own (``clk_eco_leaf_*``), a
  ``clkinv_4`` or ``clkbuf_4`` with the polarity of the nearest old leaf
  buffer, on that buffer's input net, and nets on the way to an SRAM's clock
  pin take none where another is at hand.
* Loop offset. The skew plan of release 1.1 (``flow/eco_skew_plan.tcl``)
  clocks the weight registers 0.30 ns late against the error registers,
  within the architecture's allowance of up to +0.3 ns for a loop register,
  through one delay cell per leaf net (``clk_loop_*``, 16 cells for 64
  registers).
* Trims on the extraction. In each extracted round the loop delay cells, and
  an SRAM's delay cell or, without one, the clock buffer of its capture
  registers, are trimmed where a pin lies outside the aim, among masters
  that fit the cell's place.
* Rounds. The extracted rounds repair at a margin of 0.2 ns, up to eight of
  them; the first round that meets timing tries to give area back.
* Repair settings. The price of area in repair is the router's default
  (1.2) in place of 20.

3 Trials
========

Each trial ran ``flow/functional_eco.tcl`` with 8 threads on release 1.0's
layout, rebuilt from a clean clone on this machine (setup +0.916 ns at ss,
hold +0.107 ns at ff, equal to run 13). Figures are on the stage's own
extraction, made as sign-off makes it; the placement trials ran in the
same work before the machine was replaced.

Placement of the new cells, with the repair of run 17, gave the results in
the following table.

=========================================  ====================================
Placement                                  Result
=========================================  ====================================
seeded at old cells of the same function   global route overflow of 41,000,
(1,500 of 6,119), legalized only           -21 ns
global placement, incremental, density     -1.65 ns after routing
0.6
the same at density 0.7                    -2.21 ns after routing
seeded, then spread as run 17              -0.244 ns after routing
run 17's spread at density 0.4, with own   -0.049 ns (TNS -0.103 ns), hold
leaf buffers and loop delay cells          +0.107 ns, 0 DRC, 47.08 %
=========================================  ====================================

The weight offsets of the last placement trial read 0.185 to 0.21 ns on
the extraction for several leaf nets, and 0.466 ns for one, where the global
routes had put them at 0.3 ns; this led to the trims on the extraction.

The trials of the closing rounds are listed in the following table.

=====  ===========================================  ===================================  ========
Trial  Change                                       Setup WNS at ss by round, final      Util.
=====  ===========================================  ===================================  ========
3      trims on the extraction                      stopped: an SRAM delay cell is       n/a
                                                    dont_touch in release 1.0
4      3 mended; area price 20, rounds at 0.1 ns    -0.828, -0.011, -0.081, -0.163;      47.07 %
                                                    final -0.180 ns
5      4 with area price 3                          -0.732, -0.053, -0.013, +0.028       47.02 %
                                                    (a trim left), final +0.028 ns
6      5 with rounds at 0.2 ns, area given back     -0.128, -0.084; stopped              47.02 %
       in round 1, trims only outside the aim
7      6 with small leaf buffers, none on SRAM      -0.743, -0.221; stopped              47.01 %
       clock nets
8      7 with capture-buffer trims, area given      -0.125, -0.126; stopped              47.01 %
       back once timing meets
9      8 with area price 1.2                        -0.083, +0.011, +0.010;              46.94 %
                                                    final +0.010 ns
=====  ===========================================  ===================================  ========

In trial 5 the offset of ``u_intake1.u_bank_b`` was +0.347 ns and the
unscheduled skew 0.588 ns (limit 0.6). The bank's clock pin hangs on a leaf
inverter of its own with no delay cell; from release 1.0 to trial 5 the
arrival at it rose by 0.099 ns, 0.052 ns of it above the net
``clknet_4_7__f_clk_tap_ne_out``, whose wires were unchanged, and 0.031 ns on
that net, which had taken a new leaf buffer and was routed again. Trial 7,
with ``clkinv_4`` and ``clkbuf_4`` leaf buffers and none on nets that clock an
SRAM, put it at +0.330 ns; trial 9 at +0.323 ns.

The area given back was taken back by the router in every trial: in trial
6 and 7 it ran in a round that missed, and in trial 9 it would have left the
worst path at -0.049 ns (2,490 cells smaller, 188 buffers fewer, 1 % of
the area). The utilization came from the price of area in repair: setup
repair on global routes added 2,842 buffers at a price of 20, 2,513 at 3
and 2,226 cells in all at 1.2.

Trial 9 passed the floorplan check (65 of 65, utilization 46.94 %). Its clock
check on the stage's extraction found one miss:
``u_combiner.weight[0][3]`` at +0.225 ns, outside the aim, while the mean of
its leaf net was within it. Insertion delay was 3.286 ns (limit 3.5),
unscheduled skew 0.530 ns (0.6), repair and hold cells 1.95 % of the cell
area, and every SRAM offset within the aim. The trims then took the worst pin
of a leaf net, not its mean, and the release run below is trial 9 with that
change.

4 Release runs
==============

Each release run was ``make eco-signoff THREADS=8 SIGNOFF_FLAGS=--record`` in
a clone of main beside the locked limits, on release 1.0's build of this
machine. The first two show what trial 9 had left.

* Commit ``3da0652`` (trial 9 with the trims on the worst pin): every check
  that reads the netlist written from the layout stopped, since each new
  leaf buffer and its output net had the same name, which a Verilog netlist
  cannot hold; the parasitics check found 22 such nets without parasitics,
  and the electrical check 2 pins at 1.06 ns of slew at ss against 1 ns,
  behind a repair cell of the patch. The leaf nets were renamed
  (``clknet_eco_leaf_*``), and the extracted rounds repair slew and load
  limits too.
* Commit ``cb2a657``: the ECO stage ended at setup +0.006 ns at ss with no
  slew or load violation, and the sign-off passed lock, design, bench, size,
  coverage, structure, crossings, grid, equivalence (6 of 6, against the
  patched netlist), macros, placement, antenna, parasitics, electrical,
  slack (45 of 45), corners, gate-level simulation, exceptions, constrained,
  sdc, power, mutants, frozen (7 of 7), IR drop, routing, the RTL check (7
  of 7) and LVS (10 of 10), and failed clocks (the DRC decks were stopped
  unfinished, to leave the machine to the next run): 27 clock pins over the 150 ps slew limit at tt, the worst
  ``u_combiner.weight[3][9]`` at 285 ps. The ECO stage's own extraction put
  that pin's slew at 0.467 ns at ss, behind a ``clkbuf_1`` that the trim had
  chosen for six weight registers; ``clkbuf_2`` cells on up to ten registers
  and ``clkinv_4`` leaf buffers on eight or nine new registers were also over.
  The stage then gave each loop delay cell four weight registers at most (24
  cells), passed over trims that leave a loop register's clock slew at ss
  over 0.2 ns (1.64 times the tt slew on that pin), and gave groups of more
  than four new registers a ``clkinv_8`` or ``clkbuf_8``.

5 Sign-off of release 1.1
=========================

``make eco-signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran in a fresh clone
of commit ``b30d8dd`` beside the locked limits, with release 1.0's build of
this machine copied in (content stamps equal, so nothing of release 1.0 was
redone). The ECO stage met setup in its second extracted round, trimmed one
loop delay cell in each of the next three, and ended at setup +0.012 ns at
ss, hold +0.107 ns at ff, no slew or load violation, 0 router violations and
utilization 46.95 %. ``make eco-frozen`` renewed the configuration's
exceptions (the 24 loop delay cells), which were then committed with the
recorded figures as ``bfd447b``. The sign-off ended as follows::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 391 s
    PASS  slack        45 of 45 items passed, 547 s
    PASS  gatesim      24 of 24 items passed, 654 s
    PASS  clocks       16 of 16 items passed, 893 s
    PASS  frozen       7 of 7 items passed, 1438 s
    PASS  rtl          7 of 7 items passed, 2370 s
    PASS  lvs          10 of 10 items passed, 2490 s
    PASS  drc          3 of 3 items passed, 3898 s
    PASS  goals        16 of 16 items passed, 0 s
    SIGNOFF PASS pdvc-eco: 30 passed; not applicable: rebuilt, levels, faults, record

The other checks (design, bench, size, coverage, structure, crossings, grid,
macros, placement, parasitics, electrical, corners, antenna, exceptions,
constrained, sdc, power, mutants, IR drop, routing) passed too. The record
check was not applicable, since ``--record`` wrote this configuration's rows
of ``runs/signoff.csv``.

The frozen check and the ECO stage's report give the figures in the
following table.

==============================================  ========================
Figure                                          Value
==============================================  ========================
registers added, with changed inputs, removed   98, 64, 0
cells copied from the new netlist               6,119
cells removed as dead                           5,464
leaf buffers of new registers                   27
loop delay cells (64 weight registers)          24
repair cells (slew, load, setup, hold)          2,283
cells_added (frozen check)                      8,548 (goal at most 12,434)
cells_removed                                   5,464 (goal at most 6,550)
cells_resized                                   1 (goal at most 8): the
                                                delay cell of
                                                ``u_intake1.u_bank_a``
cells_moved                                     0 (goal 0)
nets_rerouted                                   17,028
cells after placement, standard-cell area       75,071, 0.771 mm2
utilization                                     46.95 %
==============================================  ========================

Timing before and after the ECO, on sign-off's extraction, is given in the
following table (setup WNS and hold WNS, ns); release 1.0's figures are those
of the same machine's sign-off of release 1.0 (section 7), equal to run 13.

======  ======  ==================  ==================
Mode    Corner  Release 1.0         Release 1.1
======  ======  ==================  ==================
func    ss      +0.916 / +0.475     +0.013 / +0.500
func    tt      +3.943 / +0.228     +3.928 / +0.227
func    ff      +4.760 / +0.107     +4.752 / +0.107
shift   ss      +1.010 / +0.475     +0.766 / +0.500
shift   tt      +6.713 / +0.228     +6.623 / +0.227
shift   ff      +8.765 / +0.107     +8.742 / +0.107
======  ======  ==================  ==================

The three worst setup paths at ss and hold paths at ff in each mode, from
sign-off's timing reports, are listed in the following table.

=====  ========  ======  ======================================================================
Mode   Check     Slack   Path
=====  ========  ======  ======================================================================
func   setup ss  +0.013  ``u_combiner.pos_c4[5]`` to ``u_combiner.weight[2][2]``
func   setup ss  +0.041  ``u_combiner.pos_c4[5]`` to ``u_combiner.weight[2][8]``
func   setup ss  +0.042  ``u_combiner.pos_c4[5]`` to ``u_combiner.weight[2][10]``
func   hold ff   +0.107  ``u_intake1.rd_a_q[12]`` to ``u_intake1.bank_din_a[23]`` (scan data)
func   hold ff   +0.109  ``u_intake1.rd_a_q[17]`` to ``u_intake1.bank_din_a[29]`` (scan data)
func   hold ff   +0.110  ``u_intake1.rd_a_q[14]`` to ``u_intake1.bank_din_a[28]`` (scan data)
shift  setup ss  +0.766  ``u_ring_node.req_addr[3]`` to ``u_regs.rdata[10]``
shift  setup ss  +1.077  ``u_ring_node.req_addr[1]`` to ``u_regs.rdata[2]``
shift  setup ss  +1.328  ``u_ring_node.req_addr[1]`` to ``u_regs.rdata[0]``
shift  hold ff   +0.107  ``u_intake1.rd_a_q[12]`` to ``u_intake1.bank_din_a[23]`` (scan data)
shift  hold ff   +0.109  ``u_intake1.rd_a_q[17]`` to ``u_intake1.bank_din_a[29]`` (scan data)
shift  hold ff   +0.110  ``u_intake1.rd_a_q[14]`` to ``u_intake1.bank_din_a[28]`` (scan data)
=====  ========  ======  ======================================================================

The worst setup paths run through the copied LMS step into the weight
registers, which the loop offset clocks about 0.3 ns late; the hold paths
and the ring read path in shift mode are release 1.0's, the latter 0.24 ns
slower through the load of new cells beside it.

6 Own checks
============

The project's own checks on the ECO layout, in the same make run, gave the
results in the following table.

=======================  ======  ==================================================
Check                    Result  Figures
=======================  ======  ==================================================
clock check              pass    on sign-off's SPEF: insertion 3.326 ns at a weight
                                 register (limit 3.5), unscheduled skew 0.561 ns
                                 (0.6), all 72 planned sinks within the aim of
                                 0.075 ns, repair and hold cells 1.95 % of the cell
                                 area (budget 8 %)
floorplan and scan       pass    65 of 65, utilization 46.95 % (at most 47 %), chains
                                 of 1,109 (0 to 5), 1,108 (6, 7) and 213 flops
four-state reset check   pass    2,000 cycles, no unknown, no mismatch
scan shift               pass    all nine chains, 0 mismatches
=======================  ======  ==================================================

The SRAM offsets against their plan of +0.25 ns at ss, and the weight
registers' against their plan of +0.30 ns, from the clock check on sign-off's
parasitics, are listed in the following table.

==============================  =============  ==================  ==================
Sink                            Plan           Release 1.0         Release 1.1
==============================  =============  ==================  ==================
``u_intake0.u_bank_a``          +0.25          +0.268              +0.268
``u_intake0.u_bank_b``          +0.25          +0.217              +0.217
``u_intake1.u_bank_a``          +0.25          +0.300              +0.222
``u_intake1.u_bank_b``          +0.25          +0.251              +0.323
``u_intake2.u_bank_a``          +0.25          +0.180              +0.180
``u_intake2.u_bank_b``          +0.25          +0.240              +0.240
``u_intake3.u_bank_a``          +0.25          +0.297              +0.299
``u_intake3.u_bank_b``          +0.25          +0.291              +0.292
``u_combiner.weight*`` (64)     +0.30          none planned        +0.226 to +0.364
==============================  =============  ==================  ==================

The worst setup slack at ss of the LMS weights and of the combiner's
registers was +0.012 ns in the clock check's loop table, that of the
derotators +1.021 ns and of the loop integrator and filter output +1.672 ns.

7 Release 1.0 on the same machine
=================================

``make signoff THREADS=6`` ran in a fresh clone of commit ``c817983`` beside
the locked limits, from an empty build folder (synthesis to GDS), before the
ECO commits of this run; the clone moved on to ``3da0652`` while the own
checks ran, which changes no input of release 1.0 (only the clock check's
report text). It gave::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        45 of 45 items passed, 644 s
    PASS  drc          3 of 3 items passed, 3409 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS pdvc: 30 passed; not applicable: frozen, rebuilt, levels, faults

and every own check passed: clock check on sign-off's parasitics (insertion
3.049 ns, skew 0.452 ns, hold buffers 0.39 %), floorplan check, four-state
reset check, size variants and scan shift through all nine chains. Its
figures equal run 13's.

8 Views, picture and CI
=======================

``make eco-views`` on the same build wrote the hand-off views of the ECO
layout: the abstract check passed 13 of 13 and the model comparison 24 of 24
at ss and at ff, and both checks failed on their planted faults
(``lef-check-moved``: 10 passed, 3 failed; ``model-compare-moved``: 23
passed, 1 failed). The views' skew plan is the clock check's, with the 64
weight registers in it. ``make eco-picture`` drew ``doc/pdvc_layout.png``
from the ECO layout. Power at tt on the workload is 152.4 mW (69.1 mW of it
in the SRAMs, an estimate; release 1.0: 148.7 mW), and the static drop
0.343 % on VDD and 0.357 % on VSS.

``.ci/run`` with an empty HOME passed 9 of 9 steps (tools, bench, eco-bench,
xprop, p-variants, place, equivalence, early, floorplan-check) on fresh
clones of commits ``cb2a657`` and ``bfd447b``.

9 Release bars
==============

``signoff run signoff/pdvc_eco.toml --release`` ran on the build of section
5 in the same clone, moved to commit ``bfd447b``, which adds the recorded
figures and the renewed exceptions, with an empty pending list.
It took 65 minutes and ended as follows, with ``release: true`` and
nothing left out in its report::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  slack        45 of 45 items passed, 557 s
    PASS  drc          3 of 3 items passed, 3909 s
    PASS  goals        16 of 16 items passed, 0 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS pdvc-eco: 31 passed; not applicable: rebuilt, levels, faults

10 What is left
===============

Nothing of release 1.1 stands in ``signoff/pending``. Its setup slack at ss
is +0.013 ns on the weight registers, whose clock takes the most offset that
the architecture allows, and its utilization 46.95 % against the floorplan
check's 47 %, so a later change near the combiner has little room. The area
recovery step of the ECO stage gave nothing back in any run. The port table
of the integration notes is release 1.0's; release 1.1's models pass the
same comparison.
