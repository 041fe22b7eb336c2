.. ===========================================================================
.. r29_release_24.rst : release 2.4's window repair, layout and sign-off
.. ===========================================================================

=====================================================================
Run 29: release 2.4's window repair, layout and sign-off
=====================================================================

1 Cause
=======

Release 2.3 included intervals that the specification leaves out when a
frame switch stretches or shortens an interval. The interpolator's
newest-phase register loaded only when a phase arrived, and the window shift
took it with its valid bit as it stood. A shift with no arrival since the
previous one therefore took the previous group again as valid. After a
switch that stretched interval 16 to 177 symbols, the shift of interval 15
came before group 17's phase, and branch 0's phase of group 16 entered the
window a second time with valid 1, so interval 15 left with reliability.

In the frame unit the group step restarted at every frame boundary, and the
decision waited for step 4. A boundary at ``T_k + d`` cut off the CORDIC
turns of branches ``d - 4`` to 3, and for ``d`` of 4 or less the decision of
group ``k`` itself, so its miss never reached MISSED, STATUS.MEASURED or the
good count, and the window again took an earlier group's phase as valid.

2 Fix
=====

Every pilot phase now carries its group's number (boundaries counted from
reset, modulo 4) through the CORDIC's tag into the newest-phase register.
The frame unit counts the window shifts, which replay the boundaries 276
edges later, and a window entry is valid only when its number is the one
that its shift expects. A boundary that comes before the decision step
decides the group as measured by no branch, with a miss for every enabled
branch while frame lock holds. The RTL gained 32 flops (the group counter,
the shift counter, two tag bits in each of the CORDIC's nine stages and at
its output, and two in each newest-phase register); synthesis gives 57,402
cells and 9,147 registers, against 57,386 and 9,115.

The specification (sections 2.4, 2.6 and 2.7), the reference model and the
verification plan (section 12) state the mechanism. The cases
``frame_stretch`` and ``frame_shorten`` fail on the RTL before the repair
(334 and 723 mismatches, and MISSED 0x0004 against 0x000C) and pass after
it. They run second in two of the bench's twelve runs (``+case=no_branch
+then=frame_stretch`` and ``+case=recovery +then=frame_shorten``).

3 Layout
========

The repaired RTL was laid out anew with release 2.3's flow, from an empty
build folder of a clean clone of ``5280338`` (``make gds THREADS=8``). Its
routed layout kept +0.275 ns of setup at ss against the +0.30 ns goal. The
three worst paths start at ``u_frame.ipos[6]``, which selects the near phase
for the four interpolators, and end in the 16-bit differences of stage I1
(``u_interp0.g_i1[2].difference[15]``, +0.275 ns): 0.92 ns of clock-to-output
and fanout buffering, then 7 to 9 full adders. The ECO stage repaired setup
only below 0, so the routed slack would have stood. The stage now repairs
setup up to 0.35 ns at ss on its extraction, which is sign-off's, and the
Makefile runs it whenever the routed setup is below the goal (commit
``03d2531``).

=========================================  ======================  ======================
Figure (flow's extraction)                 Routed                  Final, after the ECO
=========================================  ======================  ======================
Setup WNS at ss                            +0.275 ns               +0.357 ns
Hold WNS at ff                             +0.105 ns               +0.127 ns
SRAM offsets outside the 0.075 ns aim      2                       0
Cells added, and new, resized or moved     n/a                     206, 272
Router and antenna violations              0, 0                    0, 0
=========================================  ======================  ======================

The clean clone rebuilt the ECO stage and the GDS at ``a26e12c``, and its
final DEF equals the development build's byte for byte (sha256
``fd8b97e5...``).

4 Release 2.4 from a clean clone
================================

A clean clone of commit ``a26e12c`` beside the locked limits ran ``make
signoff THREADS=8 SIGNOFF_FLAGS=--record`` on the build of section 3. The
sign-off command ended as follows::

    SIGNOFF PASS pdvc24: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its figures were written to ``runs/signoff.csv`` (commit ``4657f62``). The
project's own steps in the same run:

=========================  ====================================================
Step                       Result
=========================  ====================================================
``clock-check-signoff``    pass: skew 0.401 ns (2.695 to 3.095 ns, goal 0.50),
                           insertion 3.240 ns at ``u_intake1.u_bank_b``'s SRAM,
                           8 of 8 offsets within the aim (+0.236 to +0.283
                           ns), 719 hold cells, 3,700 um2, 0.51 %
``floorplan-check-final``  fail, 67 of 72 items. Scan chains 5 to 7 and the
                           scan coverage failed because the check took the
                           ``bufinv_8`` cells that the ECO's setup repair put
                           on three links for buffers; with the check mended
                           (commit ``033a6f8``) it gives 71 of 72 on the same
                           DEF. The spare reach item fails: ``hold7054``, a
                           hold buffer of the clock stage on
                           ``u_intake2.bank_addr_b[4]`` at (817.4, 255.7) um,
                           153 um inside the mouth of channel 2a-2b, is
                           201.0 um from the farthest kind of the nearest full
                           cluster (``c44``), against 200 um
``spare-check-bad``        pass: the planted contact and cell out of reach
                           were found
``xprop``                  pass: 2,000 cycles, 0 mismatches, 0 unknowns
``p-variants``             pass: P = 32 and P = 64
``scan-shift``             pass: 9 chains (1,116 to 1,117 flops, and 213),
                           0 mismatches
=========================  ====================================================

The release run, ``signoff run signoff/pdvc24.toml --release --out
build/signoff/pdvc24.release -j 8``, was started in the same clone at commit
``4657f62`` on the same build::

    SIGNOFF PASS pdvc24: 30 passed; not applicable: frozen, rebuilt, levels, faults

The sign-off command's release bars therefore pass; the release waits only
for the floorplan check's reach item. The hand-off views were written by ``make
views THREADS=4`` in the development build, whose final DEF equals the
clean clone's: the LEF check passed 13 of 13 items and the model comparison
24 of 24 at ss and at ff. The chain items' mend was not shown failing on a
planted broken link in this run.

Release 2.4 is therefore not released: the floorplan check's reach item is
an own check that fails. The cause is that the spare planner serves no bin
inside an SRAM channel, while the check holds a channel cell within 155 um
of the mouth to the 200 um reach, so a cell that the tree or the repair puts
there is served only by chance. Two fixes were weighed and neither was run
for lack of time in the session: the planner serving the channel bins that
the check calls servable (a new layout from placement), or the ECO stage
moving a cell beyond reach toward its nearest cluster (the routed layout
kept, then the sign-off again).

5 Figures of release 2.4
========================

The figures of the sign-off run of section 4, against release 2.3's of run
28:

=========================================  ===============================  ===============================
Figure                                     Release 2.4 (run 29)             Release 2.3 (run 28)
=========================================  ===============================  ===============================
Setup WNS func ss / tt / ff                +0.358 / +3.564 / +4.520 ns      +0.363 / +4.071 / +4.802 ns
Setup WNS shift ss / tt / ff               +0.559 / +6.260 / +8.610 ns      +0.722 / +6.403 / +8.615 ns
Hold WNS func ss / tt / ff                 +0.410 / +0.203 / +0.127 ns      +0.385 / +0.196 / +0.120 ns
Hold WNS shift ss / tt / ff                +0.417 / +0.226 / +0.141 ns      +0.484 / +0.247 / +0.143 ns
Sign-off clock skew, port skew             0.382 ns, 0.179 ns               0.441 ns, 0.144 ns
Clock slew at tt                           143.6 ps                         145.4 ps
Power at tt, cells and tree                121.83 mW, 52.69 mW              122.15 mW, 53.01 mW
Clock, sequential, combinational, SRAMs    13.60, 19.38, 19.71, 69.14 mW    13.74, 18.81, 20.47, 69.14 mW
IR drop                                    6.14 mV, 0.341 %                 6.15 mV, 0.342 % (VSS)
Cell area, utilization                     722,417 um2, 45.98 %             732,046 um2, 46.17 %
Cells after synthesis (sign-off's count)   57,394                           57,378
Spares                                     605 clusters (84 full),          596 clusters (87 full),
                                           2.72 % of the other cells        2.66 %
DRC, LVS, antenna, routing                 0 markers, pass, pass, pass      same
=========================================  ===============================  ===============================

The worst setup paths at ss start at ``u_frame.ipos[6]`` and end in the
interpolators' stage I1 differences, as in section 3. The skew plan with
achieved offsets is the clock check's ``reports/skew_plan.rst`` on
sign-off's parasitics; its offsets are listed below.

========================  =======  ========  =======  =======
Sink                      Planned  Achieved  Lead ss  Lead ff
========================  =======  ========  =======  =======
``u_intake0.u_bank_a``    0.25     0.248     0.238    0.141
``u_intake0.u_bank_b``    0.25     0.253     0.251    0.150
``u_intake1.u_bank_a``    0.25     0.236     0.227    0.116
``u_intake1.u_bank_b``    0.25     0.265     0.257    0.129
``u_intake2.u_bank_a``    0.25     0.278     0.270    0.141
``u_intake2.u_bank_b``    0.25     0.247     0.246    0.116
``u_intake3.u_bank_a``    0.25     0.283     0.271    0.125
``u_intake3.u_bank_b``    0.25     0.253     0.246    0.132
========================  =======  ========  =======  =======

The bench gave 84.005 MBd, 288 cycles of latency and loops of 11 and 5
cycles, as before; coverage and mutants are those of the verification
plan, sections 7.2 and 12 (30 of 30 and 18 of 20, survivors 92 and 108).
