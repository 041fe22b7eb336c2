.. ===========================================================================
.. r30_release_24_spares.rst : release 2.4 laid out with spares at the channel mouths
.. ===========================================================================

=====================================================================
Run 30: release 2.4 with spares at the channel mouths, and its sign-off
=====================================================================

1 Cause
=======

Run 29's final layout failed the floorplan check's spare reach item for one
cell: ``hold7054``, a hold buffer of the clock stage on
``u_intake2.bank_addr_b[4]``, 153 um inside the mouth of SRAM channel 2a-2b,
stood 201.0 um from the farthest kind of the nearest full cluster (``c44``,
60 um west of the mouth) against 200 um. The check holds a cell in a channel
within 155 um of the mouth (the reach less its 45 um mouth allowance) to the
reach, while the spare planner served no bin inside a channel, so such a
cell was served only when a cluster placed for other cells happened to
reach it.

2 Fix
=====

The planner (``flow/spares.tcl``) now serves every channel bin within 155
um of the channel's mouth, as it serves the empty bins off the SRAMs, and
offers a cluster site 26 um outside each mouth (1 um beyond the 25 um macro
clearance; ``spare(mouth_allowance)`` and ``spare(mouth_step)``). The grid's
sites stand up to 20 um further out, too far for the deepest of those bins.
The RTL, the constraints and every other stage are run 29's.

The first version (commit ``da931e3``) dropped the channels from the
planner's list of solid boxes, so it served every channel bin, and 1,056
bins, all in the channels and none with its centre within 140 um of a
mouth, stood beyond the plan's 182 um. Its sites were the same; a clean
clone of ``33f4492`` built and signed it off (SIGNOFF PASS, 29 checks, every
own check passing, floorplan check 72 of 72, setup at ss +0.419 ns, hold at
ff +0.128 ns, clock check skew 0.495 ns). Commit ``27e56eb`` keeps the
channels solid, so that the plan serves only the bins that the code's
comment and the floorplan check name. Its sites are the same 603 (84 full),
a full cluster at each of the six mouths (``c41``, ``c56`` and ``c82`` in the
south row, ``c47``, ``c68`` and ``c74`` in the north), 73 bins stand beyond
the plan, and ``c41`` now gets a clock gate, which changes the layout. The
floorplan check at placement passed 71 of 71 items, with 480 channel cells
within 155 um of a mouth. The release is built from ``27e56eb``; the first
version's build is not used further.

The chain items' mend of run 29 (a ``bufinv`` counted as an inverter) is
now shown on a planted fault: ``make chain-check-bad`` (commit
``33f4492``) puts chain 0's sixth link behind one ``bufinv_8`` and chain 1's
behind two in a copy of the final DEF. On run 29's final DEF the check
failed chain 0 and passed chain 1, and the check as it stood before the mend
passed chain 0. The step joins ``make signoff``.

3 Layout
========

The clean clone of section 4 built the layout from an empty folder (``make
gds THREADS=8`` within ``make signoff``):

=========================================  ======================  ======================
Figure (flow's extraction)                 Routed                  Final, after the ECO
=========================================  ======================  ======================
Setup WNS at ss                            +0.475 ns               +0.475 ns
Hold WNS at ff                             +0.101 ns               +0.129 ns
SRAM offsets outside the 0.075 ns aim      4                       0
Cells added, and new, resized or moved     n/a                     192, 268
Router and antenna violations              0, 0                    0, 0
=========================================  ======================  ======================

The ECO stage ran for the four SRAM offsets alone; setup was above the 0.35
ns to which it repairs. On the final layout the floorplan check's spare
reach item finds 0 of 67,629 cells beyond 200 um of a full cluster, and 563
channel cells within 155 um of a mouth, the worst of them (``rebuffer36``)
at most 188.6 um from every kind of a full cluster (the distance to the
cluster's centre plus its radius, read with a copy of the check that prints
it); 74 cells deeper in the channels lie up to 433 um away, which the check
allows.

4 Release 2.4 from a clean clone
================================

A clean clone of commit ``27e56eb`` beside the locked limits ran ``make
signoff THREADS=8 SIGNOFF_FLAGS=--record`` from an empty build folder. The
sign-off command ended as follows::

    SIGNOFF PASS pdvc24: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its figures were written to ``runs/signoff.csv`` (commit ``600e73e``, which
changes no input of the build). The project's own steps in the same run all
passed:

=========================  ====================================================
Step                       Result
=========================  ====================================================
``clock-check-signoff``    pass: skew 0.463 ns (2.680 to 3.143 ns, goal 0.50),
                           insertion 3.283 ns at ``u_intake2.u_bank_a``'s SRAM,
                           8 of 8 offsets within the aim (+0.209 to +0.287
                           ns), 724 hold cells, 3,563 um2, 0.49 %
``floorplan-check-final``  pass, 72 of 72 items
``spare-check-bad``        pass: the planted contact and cell out of reach
                           were found
``chain-check-bad``        pass: chain 0's inverting link was found, chain 1's
                           even link passed
``xprop``                  pass: 2,000 cycles, 0 mismatches, 0 unknowns
``p-variants``             pass: P = 32 and P = 64
``scan-shift``             pass: 9 chains (1,116 to 1,117 flops, and 213),
                           0 mismatches
=========================  ====================================================

The hand-off views were written by ``make views THREADS=4`` in the same
clone and build: the LEF check passed 13 of 13 items and the model
comparison 24 of 24 at ss and at ff.

5 Figures of release 2.4
========================

The figures of the sign-off run of section 4, against run 29's layout of
the same RTL:

=========================================  ===============================  ===============================
Figure                                     Run 30                           Run 29
=========================================  ===============================  ===============================
Setup WNS func ss / tt / ff                +0.475 / +4.135 / +4.790 ns      +0.358 / +3.564 / +4.520 ns
Setup WNS shift ss / tt / ff               +0.850 / +6.499 / +8.721 ns      +0.559 / +6.260 / +8.610 ns
Hold WNS func ss / tt / ff                 +0.389 / +0.206 / +0.129 ns      +0.410 / +0.203 / +0.127 ns
Hold WNS shift ss / tt / ff                +0.416 / +0.224 / +0.143 ns      +0.417 / +0.226 / +0.141 ns
Sign-off clock skew, port skew             0.441 ns, 0.223 ns               0.382 ns, 0.179 ns
Clock slew at tt                           143.1 ps                         143.6 ps
Power at tt, cells and tree                122.22 mW, 53.08 mW              121.83 mW, 52.69 mW
Clock, sequential, combinational, SRAMs    13.88, 19.11, 20.10, 69.14 mW    13.60, 19.38, 19.71, 69.14 mW
IR drop                                    6.14 mV, 0.341 %                 6.14 mV, 0.341 %
Cell area, utilization                     725,495 um2, 46.04 %             722,417 um2, 45.98 %
Cells after synthesis (sign-off's count)   57,394                           57,394
Spares                                     603 clusters (84 full),          605 clusters (84 full),
                                           2.71 % of the other cells        2.72 %
Spare reach (floorplan check)              0 cells beyond                   1 cell, 201.0 um
Spare contacts                             8,769 of 8,769 pins              8,785 of 8,785
DRC, LVS, antenna, routing                 0 markers, pass, pass, pass      same
=========================================  ===============================  ===============================

The worst setup endpoints at ss on sign-off's parasitics (a timing session
on the final layout with sign-off's SPEF) are still the interpolators'
stage I1 differences, ``u_interp0.g_i1[2].difference[15]`` at +0.47 ns
first. The skew plan with achieved offsets is the clock check's
``reports/skew_plan.rst`` on sign-off's parasitics:

========================  =======  ========  =======  =======
Sink                      Planned  Achieved  Lead ss  Lead ff
========================  =======  ========  =======  =======
``u_intake0.u_bank_a``    0.25     0.255     0.250    0.132
``u_intake0.u_bank_b``    0.25     0.262     0.252    0.137
``u_intake1.u_bank_a``    0.25     0.215     0.205    0.109
``u_intake1.u_bank_b``    0.25     0.247     0.239    0.123
``u_intake2.u_bank_a``    0.25     0.247     0.244    0.131
``u_intake2.u_bank_b``    0.25     0.209     0.207    0.123
``u_intake3.u_bank_a``    0.25     0.238     0.228    0.096
``u_intake3.u_bank_b``    0.25     0.287     0.279    0.115
========================  =======  ========  =======  =======

The bench gave 84.005 MBd, 288 cycles of latency and loops of 11 and 5
cycles, as before.

6 Release run
=============

The release run, ``signoff run signoff/pdvc24.toml --release --out
build/signoff/pdvc24.release -j 8``, was started in the same clone at commit
``600e73e`` on the same build::

    SIGNOFF PASS pdvc24: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its record item held all 25 recorded figures. Release 2.4 is therefore
signed off at ``600e73e``, and release 2.3 is no longer the current
release.
