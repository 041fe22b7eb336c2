# Pabna-DVC

Pabna-DVC is the four-branch phase-tracking diversity combiner of a long-haul
microwave modem. It delays each branch by a little more than two pilot
intervals, measures every branch's pilot phase with one shared CORDIC,
interpolates a phase track per branch, derotates the delayed symbols and
combines them with real LMS weights under a decision-directed common-phase
loop. One combined 4096-QAM symbol leaves per clock toward the LDPC decoder
(84 MBd). The block is one flat level, `pdvc`, in sky130hd at 84 MHz (ss,
1.60 V, 100 C): 58,532 cells after synthesis and eight 1 KB SRAMs.

![Routed layout](doc/pdvc_layout.png)

**Release 1.0: commit `476122a`.** `make signoff` from an empty build folder on
that commit gave SIGNOFF PASS in modes `func` and `shift`, and every own check
passed (run 13, `runs/r13_release.rst`). `signoff run --release` on the same
build gave SIGNOFF PASS with the release bars as well. `signoff/pending` is empty.

## Targets and results

Measured by `make signoff` on commit `476122a` (run 13): the sign-off command's
whole run and the project's own checks, the clock check on sign-off's
parasitics.

| Target (specification) | Limit | Measured | Result |
|---|---|---|---|
| Throughput (bench workload) | at least 84.0 MBd | 84.005 MBd | met |
| Branch pin to `dec_*` latency | at most 290 cycles | 288 cycles | met |
| Common-phase loop | at most 12 cycles | 11 cycles | met |
| LMS weight loop | at most 8 cycles | 5 cycles | met |
| Setup at ss, func / shift (5 % OCV, 0.35 ns uncertainty) | slack at least 0 | +0.916 ns / +1.010 ns | met |
| Hold at ss, tt and ff, both modes (0.05 ns uncertainty) | slack at least 0 | +0.107 ns worst (ff) | met |
| Port budgets: branch inputs 5.4 ns, decoder outputs 4.8 ns, ring 20 ns | as specified | sdc, constrained and slack checks pass | met |
| Symbol-clock insertion delay at ss, offsets included | at most 3.5 ns | 3.049 ns | met |
| Skew among unscheduled flops at ss | at most 0.6 ns | 0.452 ns | met |
| Planned SRAM offsets (+0.25 ns) at ss | within 0.15 ns | 8 of 8, +0.180 to +0.300 ns (within 0.075 ns of plan) | met |
| Capture register clocked before its SRAM, ss and ff | all eight banks | all eight, by 0.079 ns or more at ff | met |
| Hold buffers | under 8 % of cell area | 0.39 % | met |
| Outline | 1.5:1, long side east-west, 46 % | 2767.36 x 1846.88 um (1.498), fixed at RTL freeze | met |
| Utilization (cells, taps, macros over core) | 46 % | 46.3 % after routing | met |
| Layers | signals met1-met4, met5 grid | routing check passes | met |
| Static IR drop per rail (7 mW per SRAM) | at most 3 % | 0.34 % VDD (6.15 mV), 0.36 % VSS (6.40 mV) | met |
| DRC, LVS, antenna, routing | clean | 0 DRC markers; LVS, antenna, routing clean | met |
| Size | about 40,000 cells planned; after trial synthesis about 58,500 at 16 points (run 1) | 58,532 cells | as planned |

The requirements' estimate of about 40,000 cells was corrected by the trial
synthesis of run 1 (57,956, 71,301 and 97,373 cells at 16, 32 and 64
interpolation points), which set the size at 16 points and about 58,500 cells.

Other sign-off checks passed in the same run: bench, coverage (100 % of lines,
273 of 276 branches), mutants (30 of 30 and 17 of 20 caught), gate-level simulation, RTL, size,
structure, crossings, equivalence, placement, grid, parasitics, corners,
macros, clocks, electrical, sdc, constrained, exceptions, goals and record.
Power at tt on the workload is 148.7 mW (69.1 mW of it in the SRAMs), an estimate, since the SRAM view is
typical only.

## Open items and known weaknesses

Nothing is pending. These are known and documented:

* A branch that rejoins at weight 0 regains weight slowly (design review,
  section 4).
* Three mutants survive (verification plan, section 7.2): 92 shows only with
  a symbol clock below the 18.75 MHz that the interface requires, and 98 and
  99 change power alone.
* The SRAMs are timed and powered from a typical-only view with a 10 %
  derate, so the paths through them, the power and the IR drop are
  estimates.

## RTL freeze

The RTL is frozen at commit `27f1f0b`: 58,532 cells and 0.580 mm2 of standard
cells after synthesis at ss. The outline that 46 % utilization gave then, a
die of 2767.36 x 1846.88 um (core 2745.28 x 1825.12 um), is now held fixed in
the floorplan settings, since the modem top reserves it.

## Build and test

The test command, which CI runs through `.ci/run`, is

    make test

It runs the bench through the sign-off command (lock, design, bench, coverage
and mutants), the four-state reset check, the size variants, synthesis,
floorplan and placement, the equivalence proof of the placed netlist against
the RTL, the early sign-off of the placed layout and the floorplan and scan
check. `make signoff` rebuilds from a clean checkout to GDS, runs the whole
sign-off and the project's own checks (clock and skew plan, floorplan and
scan, scan shift through every chain, four-state reset check, size variants),
and `make views` then writes the hand-off views and checks the abstract and
the timing models (integration notes). `make` keeps a database per stage in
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
| `tb/`, `tests/cases/` | self-checking testbench, scan shift bench, generated cases |
| `flow/` | constraints by mode and the layout scripts (OpenROAD commands) |
| `checks/` | the project's own checks: floorplan and scan, clock and skew plan, size variants, abstract, timing model |
| `tools/` | tool-specific scripts, make include and versions |
| `signoff/` | sign-off configuration, locked limits, open items, the record of figures |
| `runs/` | run table, run records and `signoff.csv` |
