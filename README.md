# Argonaut-TRE

Argonaut-TRE is the turnaround reacquisition engine of a serpentine tape drive's read channel, built as one flat block
in IHP SG13G2 at 120 MHz. It keeps the last 4,096 samples of eight tracks in a ring of eight 512x64 SRAMs. After each
tape reversal its replay lanes recover timing backward through the ring, save loop checkpoints in a ninth SRAM, replay
forward from the earliest locked checkpoint at 2.5 times tape rate, and hand phase and frequency to the detector's
forward loops.

![Final layout, run 016](runs/img/016-final-layout.png)

The picture is the routed block of run 016: eight ring memories in three rows and the checkpoint memory under ring 3
(grey), one opening in row M between ring 3 and ring 4, the lanes of band A above row M and of band B below it
(one colour a lane), the sequencer and register file in the north gap, and the output registers at the east edge.

The specification is in [doc/specification.rst](doc/specification.rst), the ports and registers in
[doc/interface.rst](doc/interface.rst), the review findings in [doc/design_review.rst](doc/design_review.rst), the
test plan in [doc/testplan.rst](doc/testplan.rst) and the run records in [runs/](runs/).

## Status

The block is **not signed off**. Run 016 is `make signoff` from a clean checkout: synthesis to GDS at the refixed
outline (run 014, commit 102569e, whose flow inputs commit 84e8c82 leaves unchanged), then at commit 84e8c82 two rounds of the timing ECO on the routed database, `signoff run
signoff/tre.toml --record` in both modes at every corner, and our own checks. SIGNOFF FAIL: 24 checks pass; routing, LVS and record failed only on pending rows that no longer
failed (run 013's short, the record), since removed; slack, clocks and electrical fail as below. DRC, LVS,
routing, antenna, IR, power, hold and every function check pass. Open are setup (-0.302 ns on 14 endpoints), slew
on 4 pins and capacitance on 5 pins at slow, the clock slew of 1 register and the port skew of 21 read-capture
registers, which the first ECO round caused. Each is listed in [signoff/pending](signoff/pending) with its figure
and cause. RTL freeze is declared at commit 9f0ebef (below). The ECO script has changed since run 016 (repeaters
for slow registers that are not at ports only, 0.3 ns setup margin). Run 017 is that script's two rounds on run
014's database, judged by the checks that an ECO moves only: setup -0.219 ns on 17 endpoints, slew passes,
capacitance on 16 pins at slow, port skew 0.551 ns on 18 registers, the clock slew of 1 register at a port;
routing and antenna pass. `make signoff` now runs that script; its full sign-off has not run.

| Target | Requirement | Measured | Source |
|---|---|---|---|
| lane throughput | at least 995 stored samples per lane per 1,000 cycles | 1000.0 | bench `workload`, LANES = 4 |
| loop latency | at most 7 cycles | 7 (6 at LANES = 8) | bench, bit-exact against the model with 3 steps of loop delay |
| catch-up | about 6,830 cycles at LANES = 8, lanes/8 of that rate at 4 | 39,311 cycles | bench `workload`, LANES = 4 |
| cell count | about 32,000; LANES set nearest | 33,827 logic cells at LANES = 4 (41,589 at 8); signoff counts 45,689 synthesized cells | runs 000, 010 |
| core clock | 120 MHz at slow, 1.08 V, 125 C, 5% OCV, 250 ps | setup -0.302 ns at slow on 14 endpoints after two ECO rounds (-0.773 ns before them) | runs 016 and 014, signoff |
| hold | met at every corner | met in both modes at every corner | run 016, signoff |
| timing-error stage | 1.0 ns more slack than the rest, for ECO A | 3.27 to 3.78 ns more than the rest of each lane on extracted parasitics | run 016, `make stage-report` |
| outline | about 1.6 : 1 at 46% utilization | core 2,690 x 1,678 um, 1.60 : 1; 46.1% routed before the ECO, 46.5% after it | runs 014 and 016, `scripts/check_floorplan.py` |
| memory clock lead | at least 0.9 ns at slow | every memory leads its registers by 1.73 ns or more (worst mean lead 2.22 ns) after two ECO rounds, with parasitics; no delay cell or hold buffer on a memory input | run 016, `make clock-lead` |
| row-M opening | crossing signals fit the free tracks | one opening of 1,121 um, no global-route overflow (1,162 signals at 37% of the tracks of the 1,070 um opening of run 009) | runs 014 and 009 |
| leaf fanout near the sequencer and register file | at most 6 (DR-9) | 120 of 122 leaves at 6 or less; the two leaves of the gated start_fill register group have 7 | run 014, `flow/report_clock.tcl` |
| scan | full scan, 9 chains, none crossing domains, buffered ports | 8 chains of 679 or 680 on clk, 127 on reg_clk, 18 port buffers; flush passed on every chain of the routed netlist | run 016, `make scan-flush` |
| idle power | at most 15% of full-load replay | 17.3% on the routed netlist with parasitics (17.6% in run 012; 19.2%, 17.3% and 15.3% with the three clock trees of run 011, without parasitics) | run 016, `make idle-power` |
| power | measured | 72.5 mW at typical on the full-load workload (88.0 mW with the free clock tree of run 010) | run 016 signoff |
| static IR drop | within 3% per rail | 0.16% VDD, 0.15% VSS | run 016 signoff |
| DRC, LVS, antenna, routing | clean | DRC 0 violations (862 rules, 91 min); LVS, antenna and routing pass | run 016, signoff |
| mutants | 26 of 30 and 14 of 20 caught | 28 of 30 and 17 of 20; the five survivors are argued equivalent in the test plan | `signoff run --only mutants`, in CI |
| coverage | 90% of lines and branches | 100% lines (787), 99.7% branches (337 of 338) at LANES = 4; in CI | `signoff run --only coverage` |

What is closed: the specification and interface, the design review table, the RTL of every unit at LANES = 4 and 8
(frozen), the reference model and the self-checking testbench (ten runs, bit-exact at both lane counts), the
constraints of both modes, the floorplan, pin, grid, scan-swap, scan-port, clock-tree and placement scripts, global
and detailed routing without overflow or violation, the timing ECO stage on the routed database, the GDS, hold at
every corner, DRC, LVS, and our own scan-flush, four-state, floorplan and clock-lead checks.

What is open, each with its figure:

- The sign-off misses of run 016, listed in [signoff/pending](signoff/pending): setup -0.302 ns on 14 endpoints,
  slew on 4 pins and capacitance on 5 at slow, the clock slew of one checkpoint register (208.8 ps against 150 at
  typical), and the port skew of 21 read-capture registers (0.945 ns against 0.5 at slow). Each ECO round times its
  new wiring on placement estimates, and the routed wires cost 0.4 to 0.5 ns of setup against them (runs 015,
  016). The port skew comes from a clock repeater that the first round put on a whole register-file branch. The
  script of run 017 spares the registers at ports: port skew falls to 0.551 ns on 18 registers and setup to
  -0.219 ns, while capacitance rises to 16 pins and one read-capture register keeps a 213 ps clock edge. The
  read-capture registers' clock spread is the tree's own, and mending it means moving their leaf buffers.
- Idle power is 17.3% of full-load replay (run 016) (limit 15%); three clock trees were tried (run 011), and the ungated
  sequencer, capture and ring write side, which the plan keeps ungated, bound it.
- DR-9: two leaves of the gated start_fill register group carry 7 registers (limit 6).
- Detailed routing needs two antenna rounds in the flow and three in each ECO round (6 to 10 minutes each).

## RTL freeze

RTL freeze is declared at commit 9f0ebef, the last commit that changed `rtl/`. The full runs (010 to 016) called for
no RTL change: the row-M overflow was a router limit (run 009), and the setup, slew and clock misses come from
repair on estimates, which the timing ECO on the routed database takes up. Later RTL changes need a reason from a
report, a review or a failing test. Coverage is measured in CI from here on (`signoff run --only coverage`).

## Outline

The outline is 2,690 x 1,678 um of core (1.60 : 1), derived for 46% utilization from the routed area of run 012
(782,832 um2 of standard cells and 1,294,000 um2 of memories). Built there from a clean checkout (run 014), the
standard cells take 719,834 um2 placed (44.6%) and 789,344 um2 routed (46.1%). Row M keeps one opening of 1,121 um
between ring 3 and ring 4, 2,334 tracks a layer on Metal2 and on Metal4, against the 1,162 signals that cross it
(run 009), and global route has no overflow (DR-4).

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
| `make eco` | the flow to GDS, then two rounds of the timing ECO on its routed database (variants `eco` and `eco2`; `eco2` is signed off) |
| `make stage-report` | setup slack of each lane's timing-error register against the rest of the lane, on signoff's parasitics |
| `make final-picture` | the picture of a variant's final layout |
| `make signoff` | rebuilds everything from a clean checkout to GDS, runs `signoff run signoff/tre.toml` and our own checks with their failing cases (about four hours on 8 cores, run 016; outside CI) |
| `make checks` | scan flush, idle power and clock lead on the final database |

`build/` holds every output. Point it at a cache folder before the first build, for example
`ln -s /var/cache/argonaut-tre/build build`.
