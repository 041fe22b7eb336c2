# Pabna-DVC

Pabna-DVC is the four-branch phase-tracking diversity combiner of a long-haul
microwave modem. It delays each branch by a little more than two pilot
intervals, measures every branch's pilot phase with one shared CORDIC,
interpolates a phase track per branch, derotates the delayed symbols and
combines them with real LMS weights under a decision-directed common-phase
loop. One combined 4096-QAM symbol leaves per clock toward the LDPC decoder
(84 MBd). The block is one flat level, `pdvc`, in sky130hd at 84 MHz (ss,
1.60 V, 100 C), with 57,402 cells after synthesis and eight 1 KB SRAMs.

![Routed layout](doc/pdvc_layout.png)

## Release

**Release 2.4: commit `600e73e`,** the signed-off release. It repairs the
window of the phase interpolators where a frame switch stretches or shortens
an interval: every pilot phase carries its group's number into the window,
which takes an entry as valid only for the group that its shift expects, and
a group whose interval a switch cuts to four symbols or fewer is decided as
measured by no branch (specification, sections 2.4, 2.6 and 2.7). Release
2.3 left such intervals included with an earlier group's phase; the cases
`frame_stretch` and `frame_shorten` fail on it and pass on release 2.4. The
RTL is laid out anew with release 2.3's flow, with two changes: the ECO
stage repairs setup up to 0.35 ns at ss, and the spare planner also serves
the SRAM channels within 155 um of their mouths, with a full cluster at each
mouth (integration notes, section 15.7). From a clean clone of `27e56eb`
beside the locked limits, `make signoff THREADS=8 SIGNOFF_FLAGS=--record`
gave SIGNOFF PASS (29 checks) with every own check passing, and `signoff run
--release` at `600e73e`, which adds only the figures, gave SIGNOFF PASS on the
same build (30 checks, record 25 of 25; run 30). `make signoff` builds it into
`build/pdvc24/`, and `make views` passed its LEF check (13 of 13) and model
comparison (24 of 24 at ss and ff).

**Release 2.3: commit `6c1a38f`,** signed off before release 2.4. It lays
release 2.0's RTL (frozen at `134a124`) out again with spares that a
metal-only change reaches on met1 to met4 alone (integration notes, section
15.7; runs 27 and 28). It gave SIGNOFF PASS (29 checks) with every own check
passing and SIGNOFF PASS with the release bars (30 checks, record 25 of 25),
and it is rebuilt by `make signoff` at its commit. It holds the window fault
that release 2.4 repairs: an interval next to a frame switch that stretches it
or cuts it to 2 to 7 symbols can leave with reliability instead of as
erasures. Release 2.2's change made on it as a trial passes the frozen check
with li1 and mcon held, but misses setup at ss by 1.042 ns (run 28).

**Release 2.2: commit `f03345b`, not signed off.** It is release
2.1's final layout with the first change made from its spare cells: while a
single branch stays, the settle raises a joiner's grades 2 and 3 by one step
(specification, section 2.9; design review, finding F1). 31 spares of three
clusters are wired in on the metal layers, and no cell is added, removed,
sized or moved (integration notes, section 15.6). Release 2.1's RTL and
scripts stay as they are: `make change-signoff` at commit `420e4ec` rebuilds
release 2.1, applies the patch and the plan in `eco/` and runs the change's
sign-off and checks.
In run 24, from a clean clone beside the locked limits, the sign-off ended
SIGNOFF OPEN, with every check passing but three listed items (frozen li1
and mcon, and the setup goal), and `signoff run --release` failed on them,
since a release may hold nothing open. Bench cases decided three review
findings on release 2.1 first: G3 and G5 do not arise, and F2 is the rule's
own behaviour (run 21).

**Release 2.1: commit `10d1c2a`,** signed off before release 2.3. It lays release
2.0's RTL (frozen at `134a124`) out again with 106 clusters of spare cells
for metal-only changes (2,039 cells, 17,141 um2, 2.26 % of the
standard-cell area) and a clock tree with 0.413 ns of unscheduled skew. It
gave SIGNOFF PASS in run 20 from a clean clone beside the locked limits, and
SIGNOFF PASS with the release bars (30 checks, record 25 of 25), and stays
rebuildable by `make signoff` at its commit.

Release 2.0 (commit `63ceba1`, clock gating on release 1.1's function) and
the earlier releases, their sign-off and how to rebuild them are given in the
integration notes, section 1.

## Targets and results

Release 2.4 against release 2.3: release 2.4 from the clean clone's
sign-off and own checks of run 30 (the clock check on sign-off's
parasitics), release 2.3 from run 28's.

| Target (specification) | Limit or goal | Release 2.4 (run 30) | Release 2.3 (run 28) | Result 2.4 |
|---|---|---|---|---|
| Inclusion across frame switches (2.4, 2.7) | an interval whose four groups are not all valid leaves as erasures | `frame_stretch` (177 symbols) and `frame_shorten` (5 and 4 symbols) pass | both fail (334 and 723 mismatches) | met |
| Power at tt on the workload (`power_mw`) | at most 135 mW; goal 129.8 mW | 122.22 mW | 122.15 mW | met |
| Cells and clock tree (`power_mw` less `macro_power_mw`) | at most 66 mW; goal 57.3 mW | 53.08 mW | 53.01 mW | met |
| Throughput, latency, loops (bench workload) | at least 84.0 MBd; at most 290, 12 and 8 cycles | 84.005 MBd; 288, 11 and 5 cycles | same | met |
| Setup at ss, func / shift (5 % OCV, 0.35 ns uncertainty) | slack at least 0; goal +0.30 ns | +0.475 ns / +0.850 ns | +0.363 ns / +0.722 ns | met |
| Hold at ss, tt and ff, both modes | slack at least 0; goal +0.10 ns at ff | +0.129 ns (ff, func), +0.143 ns (ff, shift) | +0.120 ns, +0.143 ns | met |
| Skew among unscheduled flops at ss | at most 0.6 ns; goal 0.50 ns | 0.463 ns (clock check); sign-off's `clock_skew_ns` 0.441 ns | 0.463 ns; 0.441 ns | met |
| Planned SRAM offsets (+0.25 ns) at ss | within 0.15 ns; aim 0.075 ns | 8 of 8 within the aim, +0.209 to +0.287 ns | 8 of 8, +0.239 to +0.309 ns | met |
| Symbol-clock insertion delay at ss | at most 3.5 ns | 3.283 ns (an SRAM pin) | 3.382 ns | met |
| Hold buffers | under 8 % of cell area | 0.49 % | 0.41 % | met |
| Outline | 1.5:1, long side east-west, 46 %; the project's check at most 47 % | unchanged, 46.04 % | 46.17 % | met |
| Static IR drop per rail (7 mW per SRAM) | at most 3 % | 0.341 % | 0.342 % | met |
| DRC, LVS, antenna, routing | clean | 0 DRC markers; LVS, antenna, routing clean | same | met |
| Clock slew (sign-off's limit) | at most 150 ps at tt | 143.1 ps | 145.4 ps | met |
| Spare cells | 1 % to 3 % of cell area; reach judged on the final layout | 2.71 % with ties; 0 cells beyond 200 um of a full cluster or 80 um of a logic cluster, the channel cells within 155 um of a mouth included (at most 188.6 um) | 2.66 %; 0 beyond | met |
| Spare contacts | every spare pin with a contact, every output with a met1 stub | 8,769 of 8,769 pins | 8,707 of 8,707 | met |

The figures of release 2.2 come from run 24 (runs directory): the sign-off
command's whole run on the changed layout of the clean clone and the
project's own checks, the clock check on sign-off's parasitics. Release 2.1's
are those of run 20.

| Target (specification) | Limit or goal | Release 2.2 | Release 2.1 | Result 2.2 |
|---|---|---|---|---|
| Settle with one staying branch (F1) | an equal joiner graded as with three staying branches, and no case worse than release 1.1 | grade of three staying at 40 to 36 dB, and at 34 dB on one of two seed sets; no share at 30 dB where three give grade 2; below a 40 dB branch 4 to 6 % more errors than 1.1 at 37 and 34 dB (seeds 1 to 24) and 14 % at 30 dB (seeds 25 to 48) (run 22) | graded down one or two steps | missed, best of three rules, listed |
| Metal-only change | no cell added, removed, resized or moved; only met1 to met4 and their vias | 0 cells added, removed, resized or moved; 57 nets rerouted; 46 pin contacts on li1 and mcon new or moved | n/a | cells met; li1 and mcon missed, listed |
| Power at tt on the workload (`power_mw`) | at most 135 mW; goal 129.8 mW | 123.47 mW | 123.46 mW | met |
| Cells and clock tree (`power_mw` less `macro_power_mw`) | at most 66 mW; goal 57.3 mW | 54.33 mW | 54.32 mW | met |
| Throughput (bench workload) | at least 84.0 MBd | 84.005 MBd | 84.005 MBd | met |
| Branch pin to `dec_*` latency | at most 290 cycles | 288 cycles | 288 cycles | met |
| Common-phase loop | at most 12 cycles | 11 cycles | 11 cycles | met |
| LMS weight loop | at most 8 cycles | 5 cycles | 5 cycles | met |
| Setup at ss, func / shift (5 % OCV, 0.35 ns uncertainty) | slack at least 0; goal +0.30 ns | +0.066 ns / +0.948 ns | +0.664 ns / +0.948 ns | limit met; func goal missed, listed |
| Hold at ss, tt and ff, both modes (0.05 ns uncertainty) | slack at least 0; goal +0.10 ns at ff | +0.120 ns (ff, func), +0.134 ns (ff, shift) | same | met |
| Port budgets: branch inputs 5.4 ns, decoder outputs 4.8 ns, ring 20 ns | as specified | sdc, constrained and slack checks pass | same | met |
| Symbol-clock insertion delay at ss, offsets included | at most 3.5 ns | 3.220 ns (an SRAM pin) | 3.220 ns | met |
| Skew among unscheduled flops at ss | at most 0.6 ns; goal 0.50 ns | 0.413 ns (clock check); sign-off's `clock_skew_ns` 0.394 ns | same | met |
| Planned SRAM offsets (+0.25 ns) at ss | within 0.15 ns | 8 of 8, +0.193 to +0.309 ns | same | met (all within the flow's 0.075 ns aim) |
| Loop-register offset | only where a named path needs it | none | none | met |
| Hold buffers | under 8 % of cell area | 0.46 % | 0.46 % | met |
| Outline | 1.5:1, long side east-west, 46 % | unchanged, 46.70 % | 46.70 % | met |
| Layers | signals met1-met4, met5 grid | routing check passes | same | met |
| Static IR drop per rail (7 mW per SRAM) | at most 3 % | 0.328 % VDD, 0.342 % VSS | same | met |
| DRC, LVS, antenna, routing | clean | 0 DRC markers; LVS, antenna, routing clean | same | met |
| Clock slew (sign-off's limit) | at most 150 ps at tt | 141.6 ps | 141.6 ps | met |
| Spare cells | 1 % to 3 % of cell area, every cell within 150 um of a whole cluster | 31 used, 2,008 left; 6 cells of the final layout 152 to 179 um from a whole cluster, 213 in the SRAM channels up to 450 um | 2.26 %; reach judged at placement | reach missed for 6 cells, listed |
| Size (reported) | about 58,500 cells after trial synthesis (run 1) | the layout's cells are release 2.1's; the patched RTL synthesizes to 57,159 cells | 57,386 cells | reported |

## Build and test

The test command, which CI runs through `.ci/run`, is

    make test

It runs the bench through the sign-off command (lock, design, bench, coverage
and mutants), the four-state reset check, the size variants, synthesis,
floorplan and placement, the equivalence proof of the placed netlist against
the RTL, the early sign-off of the placed layout and the floorplan and scan
check. `make signoff` rebuilds the current release from a clean checkout to
GDS, runs the whole sign-off and the project's own checks (clock and skew
plan, floorplan and scan, the planted spare and scan chain faults that the
floorplan check must find, scan shift through every chain, four-state reset
check, size variants), and `make views` then writes the hand-off views and
checks the abstract and the timing models (integration notes, section 2).
Release 2.2's metal-only change and its trial on release 2.3 are outside the
build and CI: their patch, plans and scripts (`eco/`, `flow/metal_eco.tcl`,
the held route's scripts and `signoff/pdvc22*.toml`, `signoff/pdvc23t.toml`)
run at commit `420e4ec`, with `make change-signoff` and `make
trial-signoff`. `make picture` and `make spare-map` redraw the layout
picture and the map of the spare clusters. `make` keeps a database per stage
in `build/pdvc24/`,
redoes a stage only when the content of its inputs changes, and runs at 8
threads, since the clock trees depend on the thread count.

Required tools: the machine's sign-off command `signoff`, which is the
project's sign-off (only `SIGNOFF PASS` is signed off); the synthesis,
placement-and-routing, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst); OpenROAD for the extraction of routed
layouts and the layout picture, and OpenSTA for the model comparison; KLayout
for the GDS merge; Verilator; Python 3; the sky130A PDK with its SRAM macros
under `$PDK_ROOT`.

## Open items and known weaknesses

* The trial of release 2.2's change on release 2.3 (not tried on release
  2.4) passes the frozen check
  (li1 and mcon held), but with the best of four plans its setup at ss is
  -1.042 ns against the limit of 0 and the 0.30 ns goal, 12 pins break the
  slew limit and 2 their capacitance, and its held route leaves one met2
  short (reference bits 0 and 1 beside cluster c245) and an antenna on the
  grade-1 net of branch 1. The eight raised grade halves, in a box of 55 by
  80 um, need 21 gates, and the two logic clusters within 50 um of it hold
  eight, so the rest stand 60 to 125 um away (run 28; integration notes,
  section 15.7). No metal-only change has been released on release 2.3.
* Release 2.4's setup margin at ss is +0.475 ns against the +0.30 ns goal.
  Run 29's layout of the same RTL routed at +0.275 ns and needed the ECO
  stage's repair up to 0.35 ns. The worst paths run from `u_frame.ipos[6]`,
  the near-phase select of the four interpolators, into their 16-bit
  differences (runs 29 and 30).
* The clock tree builder makes some trees 0.4 to 0.5 ns late when the 17
  leaf nets are built in one call; built one net a call they come in line,
  but one SRAM offset then falls out of its plan, so the clock stage keeps
  the joint build and its rebuild of late trees (clock tree document,
  section 1; run 27).
* Release 2.2 misses its goal of +0.30 ns of setup at ss in function mode,
  with +0.066 ns (limit 0 met). The raised grade-2 select waits for the
  grade-3 comparator, the spares stand 37 to 144 um from the logic that they
  join, and the single-reference test needs `pending[3]`, which lies on the
  comparators' path, because the reference bits' own drivers are too weak
  for the wire to the nearest cluster. Six plans were tried (run 23).
* Release 2.2 changes li1 and mcon at 46 pin contacts, where its [frozen]
  table allows only met1 to met4 and their vias: the spares' outputs carry no
  contact, and the router places the contacts of the rerouted nets anew.
  Spares for a change that must hold mcon need contacts and met1 stubs on
  their outputs (integration notes, section 15.6).
* Release 2.2's grading misses the F1 goal. It gives an equal joiner beside
  one staying branch the grade of three staying branches at 40 to 36 dB per
  branch, but at 34 dB only on one of two sets of 24 seeds and at 30 dB no
  share where three give grade 2. Below a single 40 dB branch it does worse
  than release 1.1: 4 to 6 % more errors for 37 and 34 dB joiners on seeds 1
  to 24 and 14 % for a 30 dB joiner on seeds 25 to 48. No rule built on the
  three conditions can tell those joiners from equal ones, and the one rule
  found outside them needs about 1,000 cells and failed on fresh seeds, so
  release 2.2 keeps the best of the three rules tried (run 22; design review,
  section 8, H1 to H3).
* Six cells of release 2.1's final layout, repair and clock cells placed or
  moved after the spare step, lie 152 to 179 um from a whole spare cluster,
  so the floorplan check's reach item fails on the final layout of both
  releases; release 2.1 judged reach at placement. 213 cells deep in the
  SRAM channels lie up to 450 um away, because no cluster may stand in a
  channel (integration notes, section 15.3).
* `ring_slow`, which needs its own clock, runs only as the first case of a
  bench run, while every other case passes second after six other first
  cases (verification plan, section 2.1; run 31). G3's disables of 1, 2, 143
  and 321 cycles cannot be made at the ports, and the case takes 40, 41, 144
  and 322 (run 21).
* `ring_reset_write` was placed for the earlier testbench, which sent a
  second case's frames one ring edge late. It passes in both places, but its
  last four resets now fall 17.9 to 41.7 ns after the performing edge, so no
  reset lands in the symbol cycle right after a write is performed
  (verification plan, section 5).
* The frame-switch cases cover an interval stretched to 177 symbols and
  intervals shortened to 5 and 4 symbols. Shortenings to 1, 2, 3, 6 and 7
  symbols, other stretches, a CORDIC turn stopped for a later branch while an
  earlier branch's turn is made, and STATUS.MEASURED after a 4-symbol
  interval (0 for five cycles, inside the bench's landing tolerance) are not
  run (verification plan, section 12).
* The clock trees depend on the thread count, so the flow is pinned to 8
  threads.
* The 45 spare clock gates and 191 spare flops have their clocks tied, so
  sign-off times none of them; a change that uses one must be timed anew,
  on a leaf of drive 6 or more (integration notes, section 15.5).
* Mutants 92 and 108 survive, as in releases 2.0 and 2.1: the control-logic
  draw is 18 of 20 and the all-modules draw 30 of 30. Mutant 108
  (`load_i3` of interpolator 0 never reset) shows at no output, and mutant 92
  only with a symbol clock below 18.75 MHz in simulation, which gives the
  crossings no delay, while the interface requires 22.1 MHz or more and
  `ring_slow` runs at 45 ns (verification plan, section 7.2).
* The SRAMs are timed and powered from a typical-only view with a 10 %
  derate, so the paths through them, the power and the IR drop are
  estimates.
* F2 stays as the rule gives it: when two branches join beside one and that
  one leaves in the next interval, the second joiner settles against a weight
  of 0 and keeps close to 0 (run 21; design review, section 6). Release 2.2
  does not change it.
* The spares serve only a fix that the clusters within reach can hold; a
  larger change is an ECO on all layers (integration notes, sections 14 and
  15), and a spare flop that a fix uses is in no scan chain unless the fix
  stitches it.
