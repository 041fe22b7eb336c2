# Pabna-DVC

Pabna-DVC is the four-branch phase-tracking diversity combiner of a long-haul
microwave modem. It delays each branch by a little more than two pilot
intervals, measures every branch's pilot phase with one shared CORDIC,
interpolates a phase track per branch, derotates the delayed symbols and
combines them with real LMS weights under a decision-directed common-phase
loop. One combined 4096-QAM symbol leaves per clock toward the LDPC decoder
(84 MBd). The block is one flat level, `pdvc`, in sky130hd at 84 MHz (ss,
1.60 V, 100 C): 57,386 cells after synthesis in release 2.0 (61,762 in
release 1.1, 58,532 in release 1.0) and eight 1 KB SRAMs.

![Routed layout](doc/pdvc_layout.png)

**Release 2.0: commit `63ceba1`.** Release 2.0 recovers power by clock
gating and is rebuilt from RTL with release 1.1's function: its ports give
release 1.1's bits in every cycle, and the locked bench passes unchanged
(throughput 84.005 MBd, latency 288 cycles, loops 11 and 5 cycles, rejoin 15
errors against a bound of 20, weight ratio 0.7514). 333 unit clock gates
(specification, section 2.10) hold 5,663 of the 9,115 flops: the
coefficient words, the newest phase and window, the interpolators' track
stages, the pilot sums, the CORDIC and the estimator's output, and the hold
multiplexers in front of them are gone. The clock stage places each gate at
its flops' centre with one buffer below it and hangs the gates of each
quadrant on a gate tap of their own (clock tree, section 1). Power at tt on
the workload is 123.75 mW against 152.39 mW in release 1.1, and the cells
and clock tree draw 54.62 mW against 83.26 mW (run 19). `make signoff
SIGNOFF_FLAGS=--record` from a clean clone of `7e60d9e` beside the locked
limits gave SIGNOFF PASS (29 checks passed), with every own check passing;
its recorded figures are commit `63ceba1`, which changes no input of the
build, and `signoff run --release` there on the same build gave SIGNOFF PASS
with the release bars (30 checks passed, record 25 of 25, release true). What changed from release 1.1: the unit gates,
their enables and load flags, and no hold multiplexers; the layout is built
anew on the same outline, pins, SRAM places and grid, and the skew plan
keeps only the SRAM offsets, since the LMS step now closes with +1.213 ns
at ss and needs no loop offset.

**Releases 1.1 and 1.0.** Release 1.1 (commit `bfd447b`) added the settle of
a joining branch (specification, section 2.9) as a functional ECO on release
1.0's layout and was signed off in run 18; release 1.0 (commit `476122a`) was
signed off in runs 13, 16 and 18. They are not signed off again. Each is
rebuilt from a clone of its commit beside the locked limits, in an empty
build folder: `make signoff` at `476122a` for release 1.0, and `make
eco-signoff` at `bfd447b` for release 1.1 (which builds release 1.0's layout
first). Their lock check compares the clone with today's lock, which holds
release 1.1's bench: at both commits `tb/pdvc_tb.sv` is release 1.0's bench
(release 1.1 patched a copy of it), so that one item fails there (`signoff
lock` at `bfd447b`: 1 of 3 locked files changed, `tb/pdvc_tb.sv`), and the
other checks are as their runs recorded. Run 19 rebuilt release 1.1 so on
this machine (`make eco-gds eco-source`) for its power study, and its power
check gave run 18's 152.39 mW.

## Targets and results

Release 2.0's figures come from run 19: the sign-off command's whole run and
the project's own checks on the build of the clean clone, the clock check on
sign-off's parasitics. Release 1.1's are those of run 18.

| Target (specification) | Limit | Release 2.0 | Release 1.1 | Result 2.0 |
|---|---|---|---|---|
| Power at tt on the workload (`power_mw`) | at most 135 mW; goal 129.8 mW | 123.75 mW | 152.39 mW | met |
| Cells and clock tree (`power_mw` less `macro_power_mw`) | at most 66 mW; goal 57.3 mW | 54.62 mW | 83.26 mW | met |
| Throughput (bench workload) | at least 84.0 MBd | 84.005 MBd | 84.005 MBd | met |
| Branch pin to `dec_*` latency | at most 290 cycles | 288 cycles | 288 cycles | met |
| Common-phase loop | at most 12 cycles | 11 cycles | 11 cycles | met |
| LMS weight loop | at most 8 cycles | 5 cycles | 5 cycles | met |
| Setup at ss, func / shift (5 % OCV, 0.35 ns uncertainty) | slack at least 0 | +0.612 ns / +0.612 ns | +0.013 ns / +0.766 ns | met |
| Hold at ss, tt and ff, both modes (0.05 ns uncertainty) | slack at least 0 | +0.121 ns worst (ff, func) | +0.107 ns worst (ff) | met |
| Clock-gating checks, every gate, both modes at ss and ff | slack at least 0 | 341 of 341 gates timed; setup +2.908 ns at ss, hold +0.393 ns at ff, worst | not timed apart | met |
| Port budgets: branch inputs 5.4 ns, decoder outputs 4.8 ns, ring 20 ns | as specified | sdc, constrained and slack checks pass | same | met |
| Symbol-clock insertion delay at ss, offsets included | at most 3.5 ns | 3.160 ns (an SRAM pin) | 3.326 ns | met |
| Skew among unscheduled flops at ss | at most 0.6 ns | 0.600 ns (clock check; sign-off's `clock_skew_ns` 0.570) | 0.561 ns | met, no margin |
| Planned SRAM offsets (+0.25 ns) at ss | within 0.15 ns | 8 of 8, +0.199 to +0.315 ns | 8 of 8, +0.180 to +0.323 ns | met (all within the flow's 0.075 ns aim) |
| Loop-register offset | only where a named path needs it | none: LMS step +1.213 ns at ss | weights +0.30 ns | met |
| Hold buffers | under 8 % of cell area | 0.38 % | 1.95 % | met |
| Outline | 1.5:1, long side east-west, 46 % | 2767.36 x 1846.88 um (1.498), unchanged | same | met |
| Layers | signals met1-met4, met5 grid | routing check passes | same | met |
| Static IR drop per rail (7 mW per SRAM) | at most 3 % | 0.329 % VDD, 0.342 % VSS | 0.343 % / 0.357 % | met |
| DRC, LVS, antenna, routing | clean | 0 DRC markers; LVS, antenna, routing clean | same | met |
| Clock slew (sign-off's limit) | at most 150 ps at tt | 143.3 ps | 136.6 ps | met |
| Size (reported, not a target of release 2.0) | about 58,500 cells after trial synthesis (run 1) | 57,386 cells, 2,099,518 um2 with SRAMs | 61,762 cells, 2,129,219 um2 | reported |

Power by group at tt on the workload, from sign-off's power report (run 19
for release 2.0, the rebuilt release 1.1 for 1.1):

| Group | Release 1.1 | Release 2.0 |
|---|---|---|
| Clock tree | 20.87 mW | 13.82 mW |
| Sequential cells | 39.05 mW | 18.74 mW |
| Combinational cells | 23.34 mW | 22.06 mW |
| SRAMs (typical view, an estimate) | 69.13 mW | 69.13 mW |
| Leakage (within the above) | 0.076 mW | 0.076 mW |
| Total | 152.39 mW | 123.75 mW |
| The gated register groups (5,592 flops) | 21.12 mW | 0.66 mW |

The power study of run 19 predicted 54.5 mW for cells and tree and 123.7 mW
in all.

## Open items and known weaknesses

* The unscheduled skew at ss is at its limit: 0.600 ns in the clock check
  (sign-off's own skew figure 0.570 ns). The earliest sinks are
  `u_intake1`'s read-data capture registers (2.523 ns): that branch's gated
  tree came out later than the skew plan wanted, so the clock stage moved its
  capture registers to an earlier net to keep the SRAM offsets, and every
  other register lies between 2.7 and 3.13 ns.
* Mutant 108 (`load_i3` of interpolator 0 never reset) survives, so the
  control-logic draw is 18 of 20 against release 1.1's 19 of 20; the
  all-modules draw is 30 of 30, as in 1.1. The flag decides only whether
  the track register loads during and just after a symbol-domain reset, and
  the track is not used until the include bit, which the reset clears, is
  set again hundreds of cycles later, so no output shows it and no test can
  catch it. Mutant 92 survives as before: it shows only with a symbol clock
  below the 18.75 MHz that the interface requires (verification plan,
  section 7.2).
* The clock gating review (design review, section 7) leaves two cases that
  no test reaches: a branch enabled again within about 142 cycles skips one
  live read (G3, as in 1.0 and 1.1), and a ring reset in the cycle of a
  pending table write (G5, as in 1.1).
* The settle grades a joiner against the branch that makes the decisions, so
  with one staying branch at low SNR an equal joiner gets a smaller share
  than it should (design review, section 6, F1); a second joiner can miss
  its share when the only reference leaves (F2). Release 2.0 keeps release
  1.1's function, so both stand.
* The SRAMs are timed and powered from a typical-only view with a 10 %
  derate, so the paths through them, the power and the IR drop are
  estimates.
* The layout has no spare cells, so every later change is an ECO on all
  layers (integration notes, section 14).

## RTL freeze

The RTL is frozen again at release 2.0, commit `134a124`, with release 1.1's
power report as the reason (run 19): 57,386 cells and 0.574 mm2 of standard
cells after synthesis at ss, against 58,532 cells and 0.580 mm2 at release
1.0's freeze (commit `27f1f0b`). At that freeze the mutant draws gave 30 of
30 and 18 of 20, coverage 100 % of lines and 99.0 % of branches, the
equivalence proof of the placed netlist passed and the four-state reset
check passed. The outline that 46 % utilization gave at release 1.0, a die
of 2767.36 x 1846.88 um (core 2745.28 x 1825.12 um), is held fixed in the
floorplan settings, since the modem top reserves it.

## Build and test

The test command, which CI runs through `.ci/run`, is

    make test

It runs the bench through the sign-off command (lock, design, bench, coverage
and mutants), the four-state reset check, the size variants, synthesis,
floorplan and placement, the equivalence proof of the placed netlist against
the RTL, the early sign-off of the placed layout and the floorplan and scan
check. `make signoff` rebuilds release 2.0 from a clean checkout to GDS, runs the
whole sign-off and the project's own checks (clock and skew plan, floorplan
and scan, scan shift through every chain, four-state reset check, size
variants), and `make views` then writes the hand-off views and checks the
abstract and the timing models (integration notes). `make` keeps a database per stage in
`build/pdvc/` and redoes a stage only when the content of its inputs changes.

Required tools: the machine's sign-off command `signoff`, which is the
project's sign-off (only `SIGNOFF PASS` is signed off); the synthesis,
placement-and-routing, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst); OpenROAD for the extraction of routed
layouts and the layout picture, and OpenSTA for the model comparison; KLayout
for the GDS merge; Verilator; Python 3; the sky130A PDK with its SRAM macros
under `$PDK_ROOT`.

## Repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review, verification plan, flow, clocking, integration notes |
| `rtl/` | SystemVerilog RTL, one module per file |
| `model/` | bit-exact reference model and the case generator |
| `tb/`, `tests/cases/` | self-checking testbench (locked), SRAM model (locked), scan shift bench, the open-items list `tb/pending`, generated cases |
| `flow/` | constraints by mode and the layout scripts (OpenROAD commands) |
| `checks/` | the project's own checks: floorplan and scan, clock and skew plan, size variants, abstract, timing model |
| `tools/` | tool-specific scripts, make include and versions |
| `signoff/` | sign-off configuration, shared block settings, locked limits, the record of figures |
| `runs/` | run table, run records and `signoff.csv` |
