# Argonaut-TRE

Argonaut-TRE is the turnaround reacquisition engine of a serpentine tape drive's read channel, built as one flat block
in IHP SG13G2 at 120 MHz. It keeps the last 4,096 samples of eight tracks in a ring of eight 512x64 SRAMs. After each
tape reversal its replay lanes recover timing backward through the ring, save loop checkpoints in a ninth SRAM, replay
forward from the earliest locked checkpoint at 2.5 times tape rate, and hand phase and frequency to the detector's
forward loops.

![Final layout, run 012](runs/img/012-final-layout.png)

The picture is the routed block of run 012: eight ring memories in three rows and the checkpoint memory under ring 3
(grey), one opening in row M between ring 3 and ring 4, the lanes of band A above row M and of band B below it
(one colour a lane), the sequencer and register file in the north gap, and the output registers at the east edge.

The specification is in [doc/specification.rst](doc/specification.rst), the ports and registers in
[doc/interface.rst](doc/interface.rst), the review findings in [doc/design_review.rst](doc/design_review.rst), the
test plan in [doc/testplan.rst](doc/testplan.rst) and the run records in [runs/](runs/).

## Status

The block is **not signed off**. Two full `signoff run`s judged both modes at every corner: run 012 on the flow's
routed database (SIGNOFF FAIL on slack, clocks and electrical, which signoff/pending did not yet list when it started; recorded in [runs/signoff.csv](runs/signoff.csv)) and run 013 on the result of the
timing ECO on it, which `make signoff` judges (SIGNOFF FAIL: DRC 0 violations; routing and LVS fail on one short that the ECO's routing made, electrical and record fail, slack and clocks open). Every item that fails is listed in
[signoff/pending](signoff/pending) with its figure and cause. RTL freeze is declared at commit 9f0ebef (below).
Figures come from the runs named in the table; the flow and sign-off files that made runs 012 and 013 are those of
commit 7c3d942, with the ECO script's last report lines removed since.

| Target | Requirement | Measured | Source |
|---|---|---|---|
| lane throughput | at least 995 stored samples per lane per 1,000 cycles | 1000.0 | bench `workload`, LANES = 4 |
| loop latency | at most 7 cycles | 7 (6 at LANES = 8) | bench, bit-exact against the model with 3 steps of loop delay |
| catch-up | about 6,830 cycles at LANES = 8, lanes/8 of that rate at 4 | 39,311 cycles | bench `workload`, LANES = 4 |
| cell count | about 32,000; LANES set nearest | 33,827 logic cells at LANES = 4 (41,589 at 8); signoff counts 45,689 synthesized cells | runs 000, 010 |
| core clock | 120 MHz at slow, 1.08 V, 125 C, 5% OCV, 250 ps | setup -0.473 ns at slow, 29 endpoints, after the timing ECO (-1.652 ns, 142 endpoints, before it) | runs 013 and 012, signoff |
| hold | met at every corner | -0.125 ns slow, -0.092 typical, -0.088 fast on 2 scan shift paths after the ECO (34 to 276 endpoints before it) | runs 013 and 012, signoff |
| timing-error stage | 1.0 ns more slack than the rest, for ECO A | 2.93 ns placed; not yet measured after routing | run 007 |
| outline | about 1.6 : 1 at 46% utilization | core 2,640 x 1,652 um, 1.60 : 1, 47.6% after routing; 2,690 x 1,680 um gives 46% at the routed area | run 012, `scripts/check_floorplan.py` |
| memory clock lead | at least 0.9 ns at slow | at least 1.58 ns, every memory, after routing with parasitics; 7 delay cells on memory inputs, none in a channel mouth | run 012, `make clock-lead` |
| row-M opening | crossing signals fit the free tracks | one opening of 1,070 um, 1,162 signals at 37% of its vertical tracks, no global-route overflow | run 009 |
| leaf fanout near the sequencer and register file | at most 6 (DR-9) | 117 of 119 leaves at 6 or less; the two leaves of the gated start_fill register group have 7 | run 012, `flow/report_clock.tcl` |
| scan | full scan, 9 chains, none crossing domains | 8 chains of 679 or 680 on clk, 127 on reg_clk; flush passed on the routed database | run 012, `make scan-flush` |
| idle power | at most 15% of full-load replay | 17.6% on the routed netlist with parasitics (19.2%, 17.3% and 15.3% with the three clock trees of run 011, without parasitics) | run 012, `make idle-power` |
| power | measured | 72.3 mW at typical on the full-load workload (88.0 mW with the free clock tree of run 010) | run 012 signoff |
| static IR drop | within 3% per rail | 0.13% VDD, 0.24% VSS | run 012 signoff |
| DRC, LVS, antenna, routing | clean | run 012: DRC (0 violations), LVS, antenna and routing pass. Run 013: DRC 0 and antenna pass; routing and LVS fail on one Metal5 short of a signal to VDD over ring 5 | runs 012 and 013, signoff |
| mutants | 26 of 30 and 14 of 20 caught | passed in CI at LANES = 4 | `signoff run --only mutants` |
| coverage | 90% of lines and branches | 100% lines (787), 99.7% branches (337 of 338) at LANES = 4; in CI | `signoff run --only coverage` |

What is closed: the specification and interface, the design review table, the RTL of every unit at LANES = 4 and 8
(frozen), the reference model and the self-checking testbench (nine runs, bit-exact at both lane counts), the
constraints of both modes, the floorplan, pin, grid, scan-swap, clock-tree and placement scripts, global and
detailed routing without overflow or violation, the timing ECO stage on the routed database, the GDS, and our own
scan-flush, four-state, floorplan and clock-lead checks.

What is open, each with its figure:

- The sign-off misses, listed in [signoff/pending](signoff/pending): after one round of the timing ECO (run 013)
  setup -0.473 ns at slow on 29 cross-core endpoints, hold -0.09 to -0.13 ns on 2 scan shift paths, slew and
  capacitance on 247 pins at slow (the ECO's new fanout buffers, sized without parasitics for their nets), the clock
  slew of 12 registers at typical (265 ps against 150), seven scan ports without a buffer, and one Metal5 short of a
  signal to VDD where the memory grid's top strap ends 0.14 um inside ring 5's pin edge. A second ECO round on the
  new parasitics and a memory grid kept clear of the pin edges are the next steps.
- Idle power is 17.6% of full-load replay (limit 15%) after three clock trees (run 011); the ungated sequencer,
  capture and ring write side, which the plan keeps ungated, bound it.
- DR-9: two leaves of the gated start_fill register group carry 7 registers (limit 6).
- Detailed routing needs four rounds for antenna diodes (73, 14, 1 and 1 violations); the margin at global route
  found nothing to repair.
- Seven surviving mutants at LANES = 4 (run 012; the mutants check passes its bars), listed in the test plan and
  not yet answered by a better test.
- The outline is to be refixed at 2,690 x 1,680 um with the next full run; the timing-error stage slack is not yet
  measured after routing.

## RTL freeze

RTL freeze is declared at commit 9f0ebef, the last commit that changed `rtl/`. The first full pass (runs 010 to 013)
called for no RTL change: the row-M overflow was a router limit (run 009), and its setup, hold, slew and clock-slew
misses come from repair on estimates, which the timing ECO on the routed database takes up (run 013). Later RTL changes need a reason from a report, a
review or a failing test. Coverage is measured in CI from here on (`signoff run --only coverage`).

## Outline

After routing, the standard cells take 782,832 um2 without fill (run 012), and with the memories' 1,294,000 um2 they
fill 47.6% of the 2,640 x 1,652 um core. The outline for 46% at that area is **2,690 x 1,680 um** (1.60 : 1,
4.52 mm2). With ring 3 and ring 4 at its ends it leaves one row-M opening of about 1,120 um, 2,335 tracks a layer on
Metal2 and on Metal4, against the 1,162 signals that cross row M (run 009) (DR-4). The block is still built at
2,640 x 1,652 um; the outline changes with the next full run.

## Tools

The project needs the installed `signoff` command, which is the project's sign-off: only SIGNOFF PASS is signed off.
It also needs OpenROAD-flow-scripts with OpenROAD and Yosys (read_slang built in), Verilator, Icarus Verilog, KLayout,
Python 3 and the IHP SG13G2 PDK in `$PDK_ROOT`.

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command: lint, signoff's lock, design, bench, coverage and mutants checks, the four-state reset check, the flow through global placement with its constraint, macro and supply checks, the floorplan check, and `signoff run --early` on the placed database |
| `make model` | regenerates the test cases in tests/cases from the reference model |
| `make bench` | builds and runs the testbench on the RTL outside signoff |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `final` | the physical flow (variant `base`) stage by stage, restarting from the saved database of the stage before |
| `make eco` | the flow to GDS, then the timing ECO on its routed database (variant `eco`, which is signed off) |
| `make signoff` | rebuilds everything from a clean checkout to GDS, runs `signoff run signoff/tre.toml` and our own checks with their failing cases (about four hours on 8 cores; outside CI) |
| `make checks` | scan flush, idle power and clock lead on the final database |

`build/` holds every output. Point it at a cache folder before the first build, for example
`ln -s /var/cache/argonaut-tre/build build`.
