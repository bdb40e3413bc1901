# Argonaut-TRE

Argonaut-TRE is the turnaround reacquisition engine of a serpentine tape drive's read channel, built as one flat block
in IHP SG13G2 at 120 MHz. It keeps the last 4,096 samples of eight tracks in a ring of eight 512x64 SRAMs. After each
tape reversal its replay lanes recover timing backward through the ring, save loop checkpoints in a ninth SRAM, replay
forward from the earliest locked checkpoint at 2.5 times tape rate, and hand phase and frequency to the detector's
forward loops.

![Placement of the LANES = 4 build, run 007](runs/img/007-lanes4-placement.png)

The picture is the placement of run 007: eight ring memories and the checkpoint memory (grey) in three rows, the
lanes of band A above row M and of band B below it, capture at the west ends and the output registers at the east
edge.

The specification is in [doc/specification.rst](doc/specification.rst), the ports and registers in
[doc/interface.rst](doc/interface.rst), the review findings in [doc/design_review.rst](doc/design_review.rst), the
test plan in [doc/testplan.rst](doc/testplan.rst) and the run records in [runs/](runs/).

## Status

The block is **not signed off**. The RTL, testbench, constraints and flow through placement are in place (figures
from commit 9f0ebef and the runs named below). Clock tree, routing, GDS and the full `signoff run` have not been
completed at LANES = 4. RTL freeze has not been declared.

| Target | Requirement | Measured | Source |
|---|---|---|---|
| lane throughput | at least 995 stored samples per lane per 1,000 cycles | 1000.0 | bench `workload`, LANES = 4 |
| loop latency | at most 7 cycles | 7 (6 at LANES = 8) | bench, bit-exact against the model with 3 steps of loop delay |
| catch-up | about 6,830 cycles at LANES = 8, lanes/8 of that rate at 4 | 39,311 cycles | bench `workload`, LANES = 4 |
| cell count | about 32,000; LANES set nearest | 33,827 logic cells at LANES = 4 (41,589 at 8) | run 000 |
| core clock | 120 MHz at slow, 1.08 V, 125 C, 5% OCV, 250 ps | placed setup -0.027 ns in func, within the 5% placed target | run 007 |
| timing-error stage | 1.0 ns more slack than the rest, for ECO A | 2.93 ns placed | run 007 |
| hold at fast | met | not yet measured after routing at LANES = 4 | open |
| outline | about 1.6 : 1 at 46% utilization | core 2,640 x 1,652 um, 1.60 : 1, 46.1% placed | run 007, `scripts/check_floorplan.py` |
| memory clock lead | at least 0.9 ns at slow | at least 1.27 ns at LANES = 4 (1.00 at LANES = 8) | runs 008, 005 |
| row-M openings | crossing signals fit the free tracks | LANES = 8: 604 to 740 signals through two 143 um openings, overflow 162 to 1,037, and 2 with the checkpoint memory moved to band B. LANES = 4 with that move: 1,138 signals at 57% of the opening, overflow 297 over ring 4 | runs 003 to 006, 008; open |
| scan | full scan, 9 chains, none crossing domains | 8 chains of 679 or 680 on clk, 127 on reg_clk; flush passed on the LANES = 8 tree | run 007, `make scan-flush` |
| idle power | at most 15% of full-load replay | 9.2%, estimate on a synthesized LANES = 8 netlist without parasitics | `make idle-power` |
| static IR drop | within 3% per rail | not measured | open |
| DRC, LVS | clean | not run | open |
| mutants | 26 of 30 and 14 of 20 caught | passed in CI at LANES = 4 | `signoff run --only mutants` |
| coverage | 90% of lines and branches | 100% lines (787), 99.7% branches (337 of 338) at LANES = 4 | `signoff run --only coverage` |

What is closed: the specification and interface, the design review table, the RTL of every unit at LANES = 4 and 8,
the reference model and the self-checking testbench (nine runs, bit-exact at both lane counts), the constraints of
both modes, the floorplan, pin, grid, scan-swap and placement scripts, our own scan, idle-power, clock-lead,
four-state and floorplan checks, and CI through global placement.

What is open: the congestion at global route (with the checkpoint memory out of row M, run 006 at LANES = 8 left 2
overflows and run 008 at LANES = 4 left 297 over ring 4, because the unfenced two-track lanes spread to the east
ends of both bands; lane placement guides and a send register on each serial link are the next changes), repair
after global route, detailed routing and GDS of the LANES = 4 build, the full `signoff run` in both modes at every corner, IR drop, DRC and LVS, and RTL freeze.

## Tools

The project needs the installed `signoff` command, which is the project's sign-off: only SIGNOFF PASS is signed off.
It also needs OpenROAD-flow-scripts with OpenROAD and Yosys (read_slang built in), Verilator, Icarus Verilog, KLayout,
Python 3 and the IHP SG13G2 PDK in `$PDK_ROOT`.

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command: lint, signoff's lock, design, bench and mutants checks, the four-state reset check, the flow through global placement with its constraint, macro and supply checks, the floorplan check, and `signoff run --early` on the placed database |
| `make model` | regenerates the test cases in tests/cases from the reference model |
| `make bench` | builds and runs the testbench on the RTL outside signoff |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `final` | the physical flow stage by stage, restarting from the saved database of the stage before |
| `make signoff` | rebuilds everything from a clean checkout to GDS and runs `signoff` and our own scripts (hours; outside CI) |

`build/` holds every output. Point it at a cache folder before the first build, for example
`ln -s /var/cache/argonaut-tre/build build`.
