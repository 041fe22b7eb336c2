# Pabna-DVC

Pabna-DVC is the four-branch phase-tracking diversity combiner of a long-haul
microwave modem. It delays each branch by a little more than two pilot
intervals, measures every branch's pilot phase with one shared CORDIC,
interpolates a phase track per branch, derotates the delayed symbols and
combines them with real LMS weights under a decision-directed common-phase
loop. One combined 4096-QAM symbol leaves per clock toward the LDPC decoder
(84 MBd). The block is one flat level, `pdvc`, in sky130hd at 84 MHz (ss,
1.60 V, 100 C): about 58,000 cells and eight 1 KB SRAMs.

![Routed layout](doc/pdvc_layout.png)

**Status: not signed off.** The open items are listed below and in
`signoff/pending`.

## Targets and results

Measured by `make signoff` (sign-off command, whole run) on commit
`2a55089` (RTL as frozen below) at 16 interpolation points, with the
project's clock check on the sign-off parasitics. The record is
`runs/r10_full_signoff.rst`.

| Target (specification) | Limit | Measured | Result |
|---|---|---|---|
| Throughput (bench workload) | at least 84.0 MBd | 84.005 MBd | met |
| Branch pin to `dec_*` latency | at most 290 cycles | 288 cycles | met |
| Common-phase loop | at most 12 cycles | 11 cycles | met |
| LMS weight loop | at most 8 cycles | 5 cycles | met |
| Setup at ss, func / shift (5 % OCV, 0.35 ns uncertainty) | slack at least 0 | +0.860 ns / +0.937 ns | met |
| Hold at ss, tt and ff, both modes (0.05 ns uncertainty) | slack at least 0 | +0.082 ns worst (ff) | met |
| Port budgets: branch inputs 5.4 ns, decoder outputs 4.8 ns, ring 20 ns | as specified | sdc, constrained and slack checks pass | met |
| Symbol-clock insertion delay at ss, offsets included | at most 3.5 ns | 3.050 ns | met |
| Skew among unscheduled flops at ss | at most 0.6 ns | 0.438 ns | met |
| Planned SRAM offsets (+0.25 ns) at ss | within 0.15 ns | 7 of 8; `u_intake0.u_bank_a` at +0.100 ns | missed by a hair |
| Capture register clocked before its SRAM, ss and ff | all eight banks | all eight | met |
| Hold buffers | under 8 % of cell area | 0.31 % | met |
| Outline | 1.5:1, long side east-west | 2767.36 x 1846.88 um (1.498) | met |
| Utilization (cells, taps, macros over core) | 46 % | 46.0 % planned, 46.4 % after routing | met |
| Layers | signals met1-met4, met5 grid | routing check passes | met |
| Static IR drop per rail (7 mW per SRAM) | at most 3 % | 0.34 % VDD, 0.36 % VSS | met |
| DRC, LVS, antenna, routing | clean | LVS, antenna, routing clean; DRC 9 npc.2 markers | missed |
| Cell count | about 40,000 | 58,532 at 16 points, the allowed value nearest | missed |

The run's verdict was SIGNOFF FAIL on rtl, drc and record. Its other checks
passed, goals included: bench, coverage (90 % lines and
branches), mutants (27 of 30 and 15 of 20 caught), gate-level simulation,
size, structure, crossings, equivalence, placement, grid, power (92 mW at tt,
an estimate, since the SRAM view is typical only), corners, parasitics,
clocks, electrical, sdc, constrained, exceptions. The RTL check failed on 78
registers that synthesis rebuilds from the frame counter; they are listed as
retimed, with the reason, and `signoff run --only rtl` then passes, while the
placed netlist is proved equal to the RTL by the equivalence tool with free
registers.

## Open items

* DRC: 9 npc.2 markers, each where an o21ai_0 abuts an and2_0 or a nand2_1
  in the standard-cell rows (`signoff/pending`).
* SRAM clock offset of `u_intake0.u_bank_a` (+0.100 ns on the sign-off
  parasitics, at the edge of the 0.10 to 0.40 ns window; +0.15 to +0.29 ns on
  the flow's own extraction). An ECO round on the sign-off parasitics is the
  planned fix.
* `record`: `runs/signoff.csv` needs a whole run with `--record`.
* The cell count is 58,532 against the plan's 40,000. 16 points is the
  smallest allowed table size; the remainder is mostly the 48 multipliers.
* A branch that rejoins at weight 0 regains weight slowly (design review,
  section 4).

## RTL freeze

The RTL is frozen at commit `27f1f0b` (its last change was a comment):
58,532 cells and 0.580 mm2 of standard cells after synthesis at ss, with the
46 % utilization giving a die of 2767.36 x 1846.88 um (core 2745.28 x
1825.12 um). A later RTL change needs a reason from a report, a review or a
failing test.

## Build and test

The test command, which CI runs through `.ci/run`, is

    make test

It runs the bench through the sign-off command (lock, design, bench, coverage
and mutants), synthesis, floorplan and placement, the equivalence proof of the
placed netlist against the RTL, the early sign-off of the placed layout, the
floorplan and scan check, and the four-state reset check. `make signoff`
rebuilds from a clean checkout to GDS and the hand-off views, runs the whole
sign-off and the project's own checks (clock and skew plan, floorplan and
scan, scan shift through every chain, four-state reset check, size variants).
`make` keeps a database per stage in `build/pdvc/` and redoes a stage only
when the content of its inputs changes.

Required tools: the machine's sign-off command `signoff`, which is the
project's sign-off (only `SIGNOFF PASS` is signed off); the synthesis,
placement-and-routing, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst); OpenROAD for the layout picture; KLayout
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
| `checks/` | the project's own checks: floorplan and scan, clock and skew plan, size variants |
| `tools/` | tool-specific scripts, make include and versions |
| `signoff/` | sign-off configuration, locked limits, open items |
| `runs/` | run table and run records |
