.. ===========================================================================
.. r15_functional_eco.rst : functional ECO of release 1.1, trials
.. ===========================================================================

==========================================
Run 15: functional ECO on the 1.0 layout
==========================================

1 Cause
=======

Release 1.1 adds the settle of a joining branch (run 14) as a functional ECO
on release 1.0's final layout. Synthesis of the patched copy gave 61,762
cells and 9,083 registers against 58,532 and 8,985, with the worst slack
unchanged at -2.47 ns (the CORDIC path, ideal clocks). The first RTL draft
put the S0 path from the weights into the transfer register at -2.63 ns; the
RTL then formed every branch's share in parallel with the weight comparisons,
which left the new logic's worst path at -1.21 ns in synthesis.

2 Netlist comparison
====================

The first comparison hashed each net's structure down to registers. Synthesis
of the patched copy redrew cells all over the design, so 7,063 registers
showed changed inputs, including every interpolator (for example the clock
gate enable of branch 0 became ``nor2`` and ``inv`` where it was ``or2``).
Signatures from 8,192 random patterns, equal for nets of equal function,
found the change where it is: the 64 weight registers with changed inputs
and 98 new registers. The patch copies 4,314 cells, reconnects 64 register
inputs, and leaves 798 cells of the layout driving nothing, which are removed.

3 Trials
========

The trials ran ``make eco-layout`` on the layout of run 13 at eight threads,
and are listed in the following table. Setup is at ss and hold at ff; GR is
the estimate on global routes before repair, extracted is on the stage's
sign-off-equal extraction.

=====  ==================================  ==========  ==========  ===========  =========================
Trial  Change                              GR setup    Repaired    Router       Extracted after route
=====  ==================================  ==========  ==========  ===========  =========================
1      first run                           stopped     n/a         n/a          n/a
2      clock roots through inverter pairs  -20.69 ns   -7.47 ns    133,412      stopped
3      global placement of the new cells   -6.17 ns    -3.79 ns    2,600 left   stopped
       at density 0.6                                              after 60
                                                                   iterations
4      RTL with parallel shares, density   -6.58 ns    -0.96 ns    0            -0.340 ns, then -0.560 ns
       0.45                                                                     after a second repair
5      old cells locked through repair,    -6.58 ns    -1.00 ns    0 after 64   -0.539 ns, repair on the
       repair aims 0.5 ns high, rounds                             iterations   extraction stuck at
       reroute only what they touch                                             -0.449 ns; stopped
6      5 with a free site beside every     -7.60 ns    -0.84 ns    converged    stopped for trial 7
       new cell                                                    faster
7      whole cones copied                  stopped     n/a         n/a          n/a
8      7 with clock and reset pins of new  -8.46 ns    +0.262 ns   0            -1.331 ns, then -1.888 and
       registers on an old register's net                                       -2.811 ns after two repairs
9      8 with the router's repair          -5.91 ns    met         0            +0.473 ns, hold +0.108 ns
       settings, density 0.4
11     9 with slew and load repair and     -8.97 ns    met         0            +0.194 ns, hold +0.107 ns
       the chains shared out
12     11 with reuse by identity and       -9.29 ns    met         0            -0.928 ns, then -1.167 ns
       biased patterns, two new                                                 after a repair; stopped
       registers a clock leaf at most
13     12 aiming 1.0 ns (and 0.6 ns at     -9.29 ns    +0.199 ns   0            -1.204 ns; stopped
       density 0.35) on global routes
14     old nets on the start's             -9.16 ns    -0.351 ns   0            -0.276 ns, then -0.403 and
       extraction, new nets estimated,                                          -0.360 ns at the end;
       margin 0.2 ns                                                            hold +0.107 ns
15     14 at density 0.5, rounds that      -8.83 ns    -0.484 ns   0            -0.590 ns, then -0.662 ns
       only size cells
=====  ==================================  ==========  ==========  ===========  =========================

Trial 1 stopped because no old register seemed to share the clock root of
a new one: the clock tree drives the combiner through six ``clkinv`` stages,
so the root of a leaf net must be found through inverters with their
polarity. Placed at the centre of their neighbours and legalized, the new
cells stood in one clump near (1,545, 1,173) um; the router left 133,412
violations there after its first pass (trial 2). Global placement with every
old cell locked spread them, and at a density of 0.6 the router still met
more nets than tracks at the same spot (trial 3). At 0.45, with the RTL of
section 1, the route closed, but the repair on global routes had reached
-0.96 ns and the extracted layout missed by 0.34 ns; a second repair on
extracted wires then aimed at 0 and the new routes ended 0.56 ns short
(trial 4). In trial 4, 190 old cells moved, because the repair's own
legalization pushed old cells aside for its buffers; old cells are now locked
through repair as well, and the first repair aims 0.5 ns above zero.

In trials 5 and 6 the repair of the weight paths stopped near -0.45 ns on the
extraction and near -0.9 ns on global routes, and took its own steps back.
The worst path ran from ``u_combiner.pos_c4`` through the old cells of the
LMS step (a ``nor2_1`` of the old logic drove a new load with a 0.56 ns slew)
into the copied weight logic. The comparison had reused every inner net of
the old logic whose function the new netlist still had, and those cells,
locked and held to their masters, could not be sized. The patch now copies
each changed cone whole, down to register, macro and port outputs: 6,047
cells and 98 registers in, and the old weight logic out (3,275 cells of the
old netlist predicted, against the 466 that the reuse left). Synthesis of
the two netlists differs by 3,230 cells, and the patch's net change is 2,870.

Trial 7 stopped because the copied test-mode multiplexer of the reset, now
new, was the root of the new registers' reset tree; clock, reset and set pins
of new registers now join the net of an old register of the same module
whose pin has the same function. In trial 8 the repair on global routes met
its margin, but each repair on the extraction stopped after a few cells and
took its steps back, and each reroute made the weight paths slower. With the
router's ECO repair settings (``tools/eco_repair.tcl``: area counts little
against period, and repair goes on closing the ends within reach) and a
density of 0.4, trial 9 closed on its first extraction.

The sign-off command on trial 9 (``--record``, stopped after 24 minutes)
passed frozen (7 of 7, with 5,464 removed cells and 98 new clock sinks
excepted), slack, placement, antenna, routing, crossings and coverage, and
failed three checks:

* electrical: 14 pins over the 1.0 ns slew limit at ss, the worst the long
  scan link into ``scan_out_buf_4`` (1.737 ns), because the stage repaired
  timing but not slew and load;
* clocks: 38 clock pins of new registers over 150 ps of slew at tt (the
  worst 246 ps), where several new registers had joined one leaf;
* gatesim, power and ir: every run but ``restart_low`` missed on the final
  netlist from about cycle 1074, with the outputs 0.8 % too large.

The gate-level miss came from the comparison, not the layout. Besides
register outputs, the copy had reused a few nets of the new netlist whose
signature equalled a register output's, as the sign bit of an error that
LMS takes as 0 when the whole word is 0. Uniform random patterns almost never
make a 15-bit word 0, so the signatures matched, and the LMS step on a zero
error went the wrong way; ``restart_low`` passed because its data step is
off. A register output is now reused only where the new netlist takes it from
that register itself, and a quarter of the patterns each are mostly 0, mostly
1 and 1 in 64, so that words of all zeros or all ones occur often. The stage
now repairs slew and load before timing, lets a clock leaf take two new
registers at most, and shares the new registers out over the symbol chains,
which the floorplan check's balance item had failed (1,096 to 1,194 flops).

With the copy correct, the weight paths came out slower (trial 12), because
the zero test of the error that the earlier copy had dropped is back on
them. The repair on global routes then met its margin, and the routed layout
missed by 0.9 to 1.2 ns: with estimates on every net, the clock of the
combiner came out with little skew, where the extraction launches
``u_combiner.error_i`` at 3.00 to 3.08 ns and captures
``u_combiner.weight`` at 2.60 to 2.63 ns, about 0.4 ns later than the
estimate gave. Aiming higher did not help, since the repair stops near
+0.2 ns on its own (trial 13). Reading the start's extraction for every old
net, so that only the patch's nets are estimated, made the estimate agree
with the routed layout within 0.1 ns (trial 14: -0.351 ns estimated,
-0.276 ns routed). Repair rounds on the extraction made the paths slower
each time (trials 8, 12, 14 and 15), because they reroute the nets they
touch around the cells that stay, and rounds that only size cells did no
better (trial 15).

The flow is left as in trial 14, whose layout misses setup at ss by
0.360 ns on 30-odd weight-register endpoints (TNS -4.87 ns), with hold,
routing and antennas clean. What limits it is the LMS step into the weight
registers: the old weight registers (``sdfrtp_1``, 0.72 ns of setup at ss)
and the error registers that launch the path stay as release 1.0 placed and
sized them, about 0.4 ns apart on the clock, and the copied logic between
them runs 10.1 ns. The skew plan allows a loop register up to +0.3 ns late
(Pabna-DVC block specification, section 6), which would cover the miss, but
moving the weight registers' clock pins changes release 1.0's clock tree
beyond the new registers that the frozen table lets change, and was not
tried. The miss stays open (``signoff/pending``).
