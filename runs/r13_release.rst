.. ===========================================================================
.. r13_release.rst : release 1.0 sign-off, views and release bars
.. ===========================================================================

================================
Run 13: release 1.0 of the block
================================

1 Run
=====

On a clean clone of commit ``476122a`` with an empty build folder, the
following ran in turn with 8 threads: ``make signoff`` (synthesis, the flow to
the GDS, the whole sign-off and the project's own checks, 75 minutes), ``make
views`` (4 minutes), ``make lef-check-moved model-compare-moved``, ``make
picture`` and ``signoff run signoff/pdvc.toml --release``. The commit holds the
three new bench runs, the record of run 12 and an empty pending list. The
layout is that of runs 11 and 12 to the last figure.

2 Sign-off
==========

The verdict lines of ``make signoff`` are below, from
``build/signoff/pdvc.log`` and ``build/signoff/steps.tsv``.

.. code-block:: text

   PASS  bench        16 of 16 items passed, 24 s
   PASS  coverage     3 of 3 items passed, 30 s
   PASS  slack        45 of 45 items passed, 540 s
   PASS  gatesim      24 of 24 items passed, 903 s
   PASS  mutants      2 of 2 items passed, 1104 s
   PASS  rtl          7 of 7 items passed, 1859 s
   PASS  lvs          10 of 10 items passed, 2074 s
   PASS  drc          3 of 3 items passed, 3512 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS pdvc: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

   pass  signoff-run
   pass  clock-check-signoff
   pass  floorplan-check
   pass  xprop
   pass  p-variants
   pass  scan-shift

The record check compared the run's figures with those that run 12 wrote
into ``runs/signoff.csv``, and every one was within 2 %. The mutant check
caught 30 of 30 over all modules and 17 of 20 in control logic, with the
twelve bench runs.

The release bars were then run on the same build.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3344 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS pdvc: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The release run took 56 minutes, its report gives ``release: true`` with no
check left out, and every figure equals that of ``make signoff``.

3 Figures
=========

The figures of the run are given in the following table.

==========================================  ==================================
Figure                                      Value
==========================================  ==================================
Setup WNS at ss, func and shift             +0.916 ns, +1.010 ns
Setup WNS at tt and ff, func                +3.943 ns, +4.760 ns
Hold WNS at ss, tt and ff, both modes       +0.466 ns, +0.228 ns, +0.107 ns
DRC markers                                 0
SRAM offsets at ss (plan +0.25 ns)          +0.180 to +0.300 ns, all within
                                            0.075 ns of plan
Lead of the latest capture register         0.172 ns or more at ss,
                                            0.079 ns or more at ff
Latest insertion delay at ss                3.049 ns
Unscheduled skew at ss                      0.452 ns
Hold buffers                                691 cells, 0.39 % of cell area
Static IR drop, VDD and VSS                 0.34 %, 0.36 %
Utilization after routing                   46.3 %
Die                                         2767.36 x 1846.88 um (1.498)
Power at tt on the workload (estimate)      148.7 mW
Mutants                                     30 of 30, 17 of 20
==========================================  ==================================

The three worst paths of each mode are those of run 12: at ss, the frame
position broadcast into an interpolator (+0.916 ns) and the ring node's held
address into the read multiplexer under the crossing's maximum delay
(+1.010 ns); at ff, scan-chain neighbours and a branch input (+0.107 ns).

4 Views
=======

``make views`` built the GDS, the LEF, the timing models and SPEF at ss, tt
and ff, the netlist and the constraints of both modes, and its two checks
passed: the abstract against the final DEF (13 of 13) and each model against
the flat block (24 of 24 at ss and at ff, largest difference 5.0 ps against a
tolerance of 25 ps). ``make lef-check-moved`` and ``make model-compare-moved``
saw each check fail on its planted fault, as they must:

.. code-block:: text

   FAIL  pin shapes             219 of 220 equal to the DEF in layer and place dec_valid ...
   FAIL  VDD pin                USE POWER, 33 straps across the die in the DEF, 65 end squares ...
   FAIL  VDD feed points        66 sign-off sources, 65 square centres, 1 sources off a square ...
   lef-check-moved: both faults found
   FAIL  branch setup           128 rows, 128 timed, worst +0.100 ns (br2_i[7] clk_sym ...
   model-compare-moved: the moved arc was found

5 Not checked
=============

The lock comparison was not applicable in the clone, which has no locked
originals beside it. The RTL check rests some compare points on random
simulation rather than a proof, the DRC deck does not check density, and the
SRAM figures rest on a typical-only view.
