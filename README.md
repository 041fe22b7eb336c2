# Pabna-DVC

Pabna-DVC is the four-branch phase-tracking diversity combiner of a long-haul
microwave modem. It delays each branch by a little more than two pilot
intervals, measures every branch's pilot phase with one shared CORDIC,
interpolates a phase track per branch, derotates the delayed symbols and
combines them with real LMS weights under a decision-directed common-phase
loop. One combined 4096-QAM symbol leaves per clock toward the LDPC decoder
(84 MBd). The block is one flat level, `pdvc`, in sky130hd at 84 MHz (ss,
1.60 V, 100 C), with 57,386 cells after synthesis and eight 1 KB SRAMs.

![Routed layout](doc/pdvc_layout.png)

## Release

**Release 2.1: commit `10d1c2a`.** It lays release 2.0's RTL (frozen at
`134a124`) out again with 106 clusters of spare cells for metal-only
changes (2,039 cells, 17,141 um2, 2.26 % of the standard-cell area;
integration notes, section 15) and a clock stage that no longer clocks the
SRAMs' capture registers early, rebuilds trees that come out late and gives
every unit gate its buffer: the unscheduled skew falls from 0.600 ns to
0.413 ns. Its function and outputs are release 2.0's: the locked bench
passes unchanged and the placed netlist is proved equal to the RTL. It gave
SIGNOFF PASS in run 20 from a clean clone beside the locked limits, with
every own check passing and 15 of 15 goals met, and SIGNOFF PASS with the
release bars at `10d1c2a` (30 checks, record 25 of 25).

Release 2.0 (commit `63ceba1`, clock gating on release 1.1's function)
stays rebuildable by `make signoff` in a clean clone of its commit. The
earlier releases, their sign-off and how to rebuild them are given in the
integration notes, section 1.

## Targets and results

The figures of release 2.1 come from run 20 (runs directory): the sign-off
command's whole run and the project's own checks on the build of the clean
clone, the clock check on sign-off's parasitics. Release 2.0's are those of
run 19.

| Target (specification) | Limit or goal | Release 2.1 | Release 2.0 | Result 2.1 |
|---|---|---|---|---|
| Power at tt on the workload (`power_mw`) | at most 135 mW; goal 129.8 mW | 123.46 mW | 123.75 mW | met |
| Cells and clock tree (`power_mw` less `macro_power_mw`) | at most 66 mW; goal 57.3 mW | 54.32 mW | 54.62 mW | met |
| Throughput (bench workload) | at least 84.0 MBd | 84.005 MBd | 84.005 MBd | met |
| Branch pin to `dec_*` latency | at most 290 cycles | 288 cycles | 288 cycles | met |
| Common-phase loop | at most 12 cycles | 11 cycles | 11 cycles | met |
| LMS weight loop | at most 8 cycles | 5 cycles | 5 cycles | met |
| Setup at ss, func / shift (5 % OCV, 0.35 ns uncertainty) | slack at least 0; goal +0.30 ns | +0.664 ns / +0.948 ns | +0.611 ns / +0.611 ns | met |
| Hold at ss, tt and ff, both modes (0.05 ns uncertainty) | slack at least 0; goal +0.10 ns at ff | +0.120 ns (ff, func), +0.134 ns (ff, shift) | +0.121 ns / +0.126 ns | met |
| Clock-gating checks, every gate, both modes at ss and ff | slack at least 0 | 341 of 341 gates timed; setup +3.158 ns at ss, hold +0.383 ns at ff, worst | +2.908 ns, +0.393 ns | met |
| Port budgets: branch inputs 5.4 ns, decoder outputs 4.8 ns, ring 20 ns | as specified | sdc, constrained and slack checks pass | same | met |
| Symbol-clock insertion delay at ss, offsets included | at most 3.5 ns | 3.220 ns (an SRAM pin) | 3.160 ns | met |
| Skew among unscheduled flops at ss | at most 0.6 ns; goal 0.50 ns | 0.413 ns (clock check); sign-off's `clock_skew_ns` 0.394 ns | 0.600 ns; 0.570 ns | met |
| Planned SRAM offsets (+0.25 ns) at ss | within 0.15 ns | 8 of 8, +0.193 to +0.309 ns | +0.199 to +0.315 ns | met (all within the flow's 0.075 ns aim) |
| Loop-register offset | only where a named path needs it | none: LMS weights +1.257 ns at ss | none | met |
| Hold buffers | under 8 % of cell area | 0.46 % | 0.38 % | met |
| Outline | 1.5:1, long side east-west, 46 % | 2767.36 x 1846.88 um (1.498), unchanged; 46.70 % with the spares, 46.35 % without | 46.40 % | met |
| Layers | signals met1-met4, met5 grid | routing check passes | same | met |
| Static IR drop per rail (7 mW per SRAM) | at most 3 % | 0.328 % VDD, 0.342 % VSS | 0.329 % / 0.342 % | met |
| DRC, LVS, antenna, routing | clean | 0 DRC markers; LVS, antenna, routing clean | same | met |
| Clock slew (sign-off's limit) | at most 150 ps at tt | 141.6 ps | 143.3 ps | met |
| Spare cells (release 2.1) | 1 % to 3 % of cell area, every cell within 150 um of a whole cluster | 2.26 % (2.31 % with tie cells); every cell outside the SRAM channels within reach, 213 cells in the channels up to 450 um away | none | met outside the channels |
| Size (reported) | about 58,500 cells after trial synthesis (run 1) | 57,386 cells, 2,099,518 um2 with SRAMs | same | reported |

## Build and test

The test command, which CI runs through `.ci/run`, is

    make test

It runs the bench through the sign-off command (lock, design, bench, coverage
and mutants), the four-state reset check, the size variants, synthesis,
floorplan and placement, the equivalence proof of the placed netlist against
the RTL, the early sign-off of the placed layout and the floorplan and scan
check. `make signoff` rebuilds the current release from a clean checkout to
GDS, runs the whole sign-off and the project's own checks (clock and skew
plan, floorplan and scan, scan shift through every chain, four-state reset
check, size variants), and `make views` then writes the hand-off views and
checks the abstract and the timing models (integration notes, section 2).
`make picture` and `make spare-map` redraw the layout picture and the map of
the spare clusters. `make` keeps a database per stage in `build/pdvc/`,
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

* 213 cells deep in the SRAM channels (bank-side address registers, the
  drivers of the SRAM address pins and the ring pins' buffers) lie more than
  150 um from a whole spare cluster, up to 450 um, because no cluster may
  stand in a channel. Every other cell is within reach (integration notes,
  section 15.3).
* The clock tree builder gave some quadrant trees 0.4 to 0.5 ns late on
  release 2.1's placement for a reason not found; the clock stage builds such
  trees again with smaller clusters (clock tree document, section 1). Its
  trees also depend on the thread count, so the flow is pinned to 8 threads.
* The 45 spare clock gates and 191 spare flops have their clocks tied, so
  sign-off times none of them; a change that uses one must be timed anew.
  By estimate, clocking a spare flop from a weak leaf buffer of release
  2.1's tree (`clkbuf_1`, `buf_2`) over 150 um costs 0.14 to 0.34 ns of skew,
  against 0.087 ns left to the 0.50 ns goal, so such a change must take a
  leaf of drive 6 or more (integration notes, section 15.5).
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
  pending table write (G5, as in 1.1). A reading of the RTL suggests that
  neither arises there (integration notes, section 15.2), which a bench case
  must still decide.
* The settle grades a joiner against the branch that makes the decisions, so
  with one staying branch at low SNR an equal joiner gets a smaller share
  than it should (design review, section 6, F1); a second joiner can miss
  its share when the only reference leaves (F2). Releases 2.0 and 2.1 keep
  release 1.1's function, so both stand.
* The SRAMs are timed and powered from a typical-only view with a 10 %
  derate, so the paths through them, the power and the IR drop are
  estimates.
* Release 2.1's spares serve only a fix that the clusters within reach can
  hold; a larger change is an ECO on all layers (integration notes, sections
  14 and 15), and a spare flop that a fix uses is in no scan chain unless the
  fix stitches it.
