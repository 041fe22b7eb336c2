.. ===========================================================================
.. r23_metal_eco.rst : layout of release 2.2's spare-cell change
.. ===========================================================================

=================================================
Run 23: layout of release 2.2's spare-cell change
=================================================

1 Cause
=======

Release 2.2 raises the settle's grades 2 and 3 by one step when a single
branch stays (block specification, section 2.9; run 22 for the rule). It is
made on release 2.1's final layout from the spare cells alone: no cell is
added, removed, sized or moved, and only wires and vias change (Pabna-DVC
layout flow, section 7.5). The stage and its plan were built up over the
attempts below, each on release 2.1's final database of run 20, with the
flow's extraction set up as sign-off's. Each took about one minute at eight
threads, the detailed route included.

2 Logic
=======

The rule needs, for each branch, the grade-1 condition replaced by ``grade2 &
(grade1 | single)`` and the grade-2 condition by ``grade3 & (grade2 |
single)``, since the three conditions are nested, and one test that
``first & ~pending`` holds a single bit. The simulation of the release
netlist found every condition as a net of its own, the root of a short chain
of inverters and buffers, and all four reference bits. The edited netlist was
checked against release 2.1's by the same simulation: the sixteen transfer
bits follow release 2.2's rule in all 512 patterns (13 to 24 patterns change
per bit, bits 14 and 15 never), and none of the other 44,208 register, clock
gate and SRAM inputs changes. A plan that named a reference net wrongly was
seen to fail the check (15 failures, 14,719 inputs changed), and the stage now
also refuses a signal that no role or gate drives.

3 Timing
========

The conditions come from the comparators of the settle at 1,970 to 2,030 um
east, and their loads, the share multiplexers, lie at 1,710 to 1,925 um. The
nearest clusters, c11 and c36, stand 37 to 144 um from that logic, and the
reference bits 110 um from c48. The changed paths had 1.3 to 1.9 ns of slack
at ss in release 2.1. The attempts are listed in the following table, with
the worst setup slack at ss on the flow's extraction.

=======  ===================================================  =========  =============================
Attempt  Plan                                                 WNS ss     Limited by
=======  ===================================================  =========  =============================
1        nearest free spare of each kind, 23 gates            -2.252 ns  gates 238 um away in c26, and
                                                                         a ``nand2_1`` driving the
                                                                         single test 280 um
2        one cluster per branch, the single test in c48 on    -0.521 ns  a ``mux2_1`` driving 0.08 pF
         a ``buf_4`` and an ``inv_4``                                    back to the loads (1.36 ns)
3        each changed condition ends in an inverter of drive  +0.137 ns  the grade-3 comparator, which
         2 or 4, and a condition is cut after its own                    settles last, into the raised
         inverter or buffer where that drives more strongly              grade 2 of branch 3
4        as 3, loads beside the old driver keep the old       +0.297 ns  as 3
         signal (``local=40``)
5        as 4, each reference net with one spare pin          +0.252 ns  slew 1.27 ns on the reference
                                                                         of branch 3 at c48
6        as 5, reference 3 formed from ``first_set[3]`` and   +0.066 ns  the extra 110 um on
         ``pending[3]``                                                  ``pending[3]``, which lies on
                                                                         the comparators' path
=======  ===================================================  =========  =============================

The first sign-off of attempt 4 (setup +0.262 ns) failed the electrical check:
the references of branches 0 and 3 are driven by ``nor2b_1`` cells, which
reach 1.54 ns of slew and 50.8 fF against the 1.0 ns limit of the
constraints and the cell's 48.5 fF over the 110 um to c48. Reading reference
0 from its inverted net and forming reference 3 again cleared it, at the cost
of 0.2 ns, because ``pending[3]`` feeds the joiner's choice ahead of the
comparators. Three more tries did not help: a non-default rule with triple
spacing on the reference-3 net (1.31 ns of slew), ``first_set[3]`` taken from
its next-state net as a copy register would (+0.058 ns, so the cost is
``pending[3]``'s), and the rule ``two-step`` of run 22, which puts the late
grade-3 comparator into grade 1 (-0.580 ns). The 0.30 ns goal of release
2.1's margin is therefore missed by the change, with +0.066 ns at ss in
function mode, and the limit of 0 is met.

4 Routing and masks
===================

The change used 31 spares and changed the pins of 53 nets, which routed with
no violation and no antenna. The sign-off counts 57 nets rerouted, since the
router moved a few neighbours. The sign-off's frozen check finds no cell added, removed,
resized or moved and no change on via4 and met5. It finds 46 pin contacts
(``L1M1_PR``, li1 and mcon) new or moved. The spare cells' outputs carry no
contact, so every used spare needs one at its output, and the router gives
each rerouted net its pin contacts anew, at another access point of the same
pin in places. A metal-only change from these spares therefore changes mcon
and li1 at the pins that it touches, which the [frozen] table of the change
does not allow. Both stay listed.

5 Not covered
=============

The attempts were judged on the flow's extraction, which agreed with
sign-off's within 1 ps on the worst path (0.066 ns in both). Routing moves a
few neighbours, so slack changed by up to 0.04 ns between runs of the same
plan. No attempt used a spare flop as a copy of ``pending[3]``, whose
next-state net is driven by an ``o21ai_0`` with 26.6 fF of headroom.
