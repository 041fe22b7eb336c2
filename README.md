# Pabna-DVC

Pabna-DVC is the four-branch phase-tracking diversity combiner of a long-haul
microwave modem. It delays each branch by a little more than two pilot
intervals, measures every branch's pilot phase with one shared CORDIC,
interpolates a phase track per branch, derotates the delayed symbols and
combines them with real LMS weights under a decision-directed common-phase
loop. One combined 4096-QAM symbol leaves per clock toward the LDPC decoder
(84 MBd). The block is one flat level, `pdvc`, in sky130hd at 84 MHz (ss,
1.60 V, 100 C): 58,532 cells after synthesis (61,762 in release 1.1) and
eight 1 KB SRAMs.

![Routed layout](doc/pdvc_layout.png)

**Release 1.1: commit `bfd447b`.** Release 1.1 adds the settle of a joining
branch (specification, section 2.9): a branch that joins a non-empty set
takes, one interval later, a share of the largest weight graded by its error
against that branch's, so a good branch regains its weight at once while the
total of the weights stays put. It was made as a functional ECO on release
1.0's final layout (flow, section 7.4), with the RTL and test change as the
patch `eco/rejoin.patch` and its own sign-off configuration
`signoff/pdvc_eco.toml`. `make eco-signoff` from a clean clone beside the
locked limits gave SIGNOFF PASS (run 18), and every own check passed;
`signoff run signoff/pdvc_eco.toml --release` on the same build gave
SIGNOFF PASS with the release bars (31 checks passed, record 24 of 24).
What changed from release 1.0: the settle logic and its 98 registers, the
weight registers' next-state logic, and a loop offset of +0.3 ns on the
weight registers' clock (clock tree, section 3); ports, pins, outline, grid,
SRAMs and every other cell of release 1.0 stay as they were.

**Release 1.0: commit `476122a`.** `make signoff` from an empty build folder on
that commit gave SIGNOFF PASS in modes `func` and `shift`, and every own check
passed (run 13). `signoff run --release` on the same build gave SIGNOFF PASS
with the release bars as well. Run 16 repeated `make signoff` from a clean
clone of commit `8c4a096` beside the locked limits, with the lock check
passing and the SRAM model's clock gate check added to the bench: SIGNOFF
PASS and every own check passing. In run 18, on a new machine, `make
signoff` in a clean clone beside the locked limits rebuilt release 1.0 from
an empty build folder and gave SIGNOFF PASS again (30 checks passed, lock 2
of 2), with every own check passing. Release 1.0 is rebuilt and signed off
with `make signoff`, which never touches the ECO; release 1.1 with
`make eco-signoff`, which builds release 1.0's layout first where it is
missing.

## Targets and results

Release 1.1 was measured by `make eco-signoff` on commit `b30d8dd` (run 18):
the sign-off command's whole run on the ECO layout and the project's own
checks, the clock check on sign-off's parasitics. Release 1.0's figures are
those of run 13, which runs 16 and 18 repeated.

| Target (specification) | Limit | Release 1.1 | Release 1.0 | Result 1.1 |
|---|---|---|---|---|
| Throughput (bench workload) | at least 84.0 MBd | 84.005 MBd | 84.005 MBd | met |
| Branch pin to `dec_*` latency | at most 290 cycles | 288 cycles | 288 cycles | met |
| Common-phase loop | at most 12 cycles | 11 cycles | 11 cycles | met |
| LMS weight loop | at most 8 cycles | 5 cycles | 5 cycles | met |
| Setup at ss, func / shift (5 % OCV, 0.35 ns uncertainty) | slack at least 0 | +0.013 ns / +0.766 ns | +0.916 ns / +1.010 ns | met |
| Hold at ss, tt and ff, both modes (0.05 ns uncertainty) | slack at least 0 | +0.107 ns worst (ff) | +0.107 ns worst (ff) | met |
| Port budgets: branch inputs 5.4 ns, decoder outputs 4.8 ns, ring 20 ns | as specified | sdc, constrained and slack checks pass | same | met |
| Symbol-clock insertion delay at ss, offsets included | at most 3.5 ns | 3.326 ns (a weight register, +0.3 ns by plan) | 3.049 ns | met |
| Skew among unscheduled flops at ss | at most 0.6 ns | 0.561 ns | 0.452 ns | met |
| Planned SRAM offsets (+0.25 ns) at ss | within 0.15 ns | 8 of 8, +0.180 to +0.323 ns | 8 of 8, +0.180 to +0.300 ns | met (all within the flow's 0.075 ns aim) |
| Loop-register offset (weights, +0.30 ns, release 1.1) | within 0.15 ns | 64 of 64, +0.226 to +0.364 ns | none planned | met (all within the aim) |
| Hold buffers | under 8 % of cell area | 1.95 % (every repair cell counted) | 0.39 % | met |
| Outline | 1.5:1, long side east-west, 46 % | 2767.36 x 1846.88 um (1.498), unchanged | same | met |
| Utilization (cells, taps, macros over core) | 46 % | 46.95 % after the ECO | 46.30 % | met (floorplan check's 47 %) |
| Layers | signals met1-met4, met5 grid | routing check passes | same | met |
| Static IR drop per rail (7 mW per SRAM) | at most 3 % | 0.343 % VDD, 0.357 % VSS | 0.34 % / 0.36 % | met |
| DRC, LVS, antenna, routing | clean | 0 DRC markers; LVS, antenna, routing clean | same | met |
| Clock slew (sign-off's limit) | at most 150 ps at tt | 136.6 ps | met | met |
| Size | about 58,500 cells after trial synthesis (run 1) | 61,466 cells in the patched netlist | 58,532 | as planned plus the settle |

The requirements' estimate of about 40,000 cells was corrected by the trial
synthesis of run 1 (57,956, 71,301 and 97,373 cells at 16, 32 and 64
interpolation points), which set the size at 16 points and about 58,500 cells.

The ECO's own targets, all met in run 18: no cell of release 1.0 moved, one
changed its master (the delay cell of `u_intake1.u_bank_a`'s clock, trimmed
in its place; at most 8), 8,548 cells were added (at most 12,434, twice what
the patch's synthesis predicts) and 5,464 removed (at most 6,550), 17,028
nets were routed again, and the throughput, latency and loop delays equal
release 1.0's. Frozen ports, pins, pin order, outline, placement and clock
tree passed, with the removed cells, the 98 new clock sinks, their 27 leaf
buffers, the 64 weight registers with their 24 delay cells and the trimmed
delay cell excepted.

Rejoin of a good branch at 40 dB per branch (run 14): over the 2,000 symbols
after the join, summed over six seeds, 7 symbol errors against 8 in steady
four-branch operation (release 1.0: 48), and every joiner at 0.748 or more of
its steady weight (release 1.0: about 0). The weak branch of `rejoin_weak`
gets no share and gives release 1.0's output bit for bit. The bench measures
the same over six windows on the RTL: 15 errors against a bound of 20, and a
lowest weight ratio of 0.751.

## Open items and known weaknesses

* Release 1.1's setup slack at ss is thin: +0.013 ns on the LMS step into the
  weight registers (run 18). The ECO keeps release 1.0's weight and error
  registers where they were, and the weight registers take the skew plan's
  loop offset of +0.3 ns, the most that the architecture allows; the ECO
  stage's extraction, which matches sign-off's, is what it closes on.
* The area recovery step of the ECO stage gave nothing back: the router took
  it back in every run of run 18, since it would have cost the worst path
  slack. The ECO layout keeps within the floorplan check's bound by the
  price of area in repair (46.95 %, bound 47 %), which leaves about 2,500
  um2 of cells for a later ECO.
* The settle grades a joiner against the branch that makes the decisions, so
  with one staying branch at low SNR an equal joiner gets a smaller share
  than it should (design review, section 6, F1); a second joiner can miss
  its share when the only reference leaves (F2).
* Mutant 92 survives: it shows only with a symbol clock below the 18.75 MHz
  that the interface requires (verification plan, section 7.2).
* The SRAMs are timed and powered from a typical-only view with a 10 %
  derate, so the paths through them, the power and the IR drop are
  estimates.
* The layout has no spare cells, so every later change is an ECO on all
  layers (integration notes, section 14).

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
check. `make signoff` rebuilds release 1.0 from a clean checkout to GDS, runs the
whole sign-off and the project's own checks (clock and skew plan, floorplan
and scan, scan shift through every chain, four-state reset check, size
variants), and `make views` then writes the hand-off views and checks the
abstract and the timing models (integration notes). `make eco-signoff` does
the same for release 1.1 on the ECO layout, and `make eco-views` writes its
views. CI also runs the bench of the patched copy (`make eco-bench`). `make` keeps a database per stage in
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
| `signoff/` | sign-off configurations of both releases, shared block settings, locked limits, open items, the record of figures |
| `eco/` | the RTL and test change of release 1.1, applied by make to a copy |
| `runs/` | run table, run records and `signoff.csv` |
