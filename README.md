# Argonaut-TRE

Argonaut-TRE is the turnaround reacquisition engine of a serpentine tape drive's read channel, built as one flat block
in IHP SG13G2 at 120 MHz. It keeps the last 4,096 samples of eight tracks in a ring of eight 512x64 SRAMs. After each
tape reversal its replay lanes recover timing backward through the ring, save loop checkpoints in a ninth SRAM, replay
forward from the earliest locked checkpoint at 2.5 times tape rate, and hand phase and frequency to the detector's
forward loops.

![Final layout, run 021](runs/img/021-final-layout.png)

The picture is the routed block of run 021: eight ring memories in three rows and the checkpoint memory under ring 3
(grey), one opening in row M between ring 3 and ring 4, the lanes of band A above row M and of band B below it
(one colour a lane), the sequencer and register file in the north gap, and the output registers at the east edge.

The specification is in [doc/specification.rst](doc/specification.rst), the ports and registers in
[doc/interface.rst](doc/interface.rst), chip integration in [doc/integration.rst](doc/integration.rst), the review
findings in [doc/design_review.rst](doc/design_review.rst), the test plan in [doc/testplan.rst](doc/testplan.rst)
and the run records in [runs/](runs/).

## Status

The block is **not signed off**. The figures below come from run 021, `make signoff` from a clean checkout at commit
4a4cf0f (the RTL with the idle clock gates, the flow with the fitted parasitics of run 018, the memory-input margins
and the tree-stage clock-edge repeaters), unless a row names another run. Later commits change only documents, run
records, the pending list and the ECO scripts and configuration. Run 021 read SIGNOFF FAIL on two checks: the clock
edges of 16 capture registers (217.3 ps against 150 at typical) and, at slow, the slew of one checkpoint memory
input (0.620 ns against 0.595) and the capacitance of three pins (327.8 fF against 300). Every other check passed,
setup and hold at every corner in both modes among them, and so did all our own checks and their failing cases.
Each miss is now a row of [signoff/pending](signoff/pending) with its cause, so the same checks read SIGNOFF OPEN.

| Target | Requirement | Measured | Source |
|---|---|---|---|
| lane throughput | at least 995 stored samples per lane per 1,000 cycles | 1000.0 | bench `workload`, LANES = 4, run 021 signoff |
| loop latency | at most 7 cycles | 7 (6 at LANES = 8) | bench, bit-exact against the model with 3 steps of loop delay |
| catch-up | about 6,830 cycles at LANES = 8, lanes/8 of that rate at 4 | 39,311 cycles | bench `workload`, LANES = 4 |
| cell count | about 32,000; LANES set nearest | 33,827 logic cells at LANES = 4 (41,589 at 8) in runs 000 and 010; sign-off counts 45,335 synthesized cells | run 021 signoff |
| core clock | 120 MHz at slow, 1.08 V, 125 C, 5% OCV, 250 ps | setup met, worst slack +0.145 ns at slow (func); +0.154 ns on the flow's own result before the ECO rounds | run 021 signoff |
| hold | met at every corner | met in both modes at every corner, worst +0.059 ns at fast | run 021 signoff |
| clock edges | at most 150 ps at typical | 217.3 ps on u_capture.word[37], 16 capture registers over | run 021 signoff |
| port skew | port registers within 0.5 ns of the mean arrival | 0.222 ns; our check reads offsets of -0.165 to +0.233 ns on the flow's parasitics | run 021 signoff, `make port-clock` |
| slew, capacitance, fanout | within limits at every corner | slew 1 pin and capacitance 3 pins at slow; fanout clean | run 021 signoff |
| timing-error stage | 1.0 ns more slack than the rest, for ECO A | 2.78 to 3.34 ns more than the rest of each lane on extracted parasitics | run 021, `make stage-report` |
| outline | the die of 4.60e6 to 4.65e6 um2, about 1.6 : 1 at 46% utilization | die 2,719.68 x 1,708.56 um (4,646,736 um2); core 2,690 x 1,678 um, 1.60 : 1; 46.0% routed (784,817 um2 of standard cells) | run 021 signoff, `scripts/check_floorplan.py` |
| memory clock lead | at least 0.9 ns at slow | every memory leads its registers by 1.186 ns or more with parasitics; no delay cell at a memory input | run 021, `make clock-lead` |
| row-M opening | crossing signals fit the free tracks | one opening of 1,121 um, no global-route overflow | runs 021 and 009 |
| leaf fanout near the sequencer and register file | at most 6 (DR-9) | every leaf at 6 or fewer after the tree stage splits the 7-register start_fill leaf | run 021, `flow/port_clock.tcl` and `make port-clock` |
| scan | full scan, 9 chains, none crossing domains, buffered ports | 8 chains of 683 or 684 on clk, 127 on reg_clk; flush passed on all 5,597 scan flops of the routed netlist | run 021, `make scan-flush` |
| idle power | at most 15% of full-load replay | 11.0% on the routed netlist with parasitics (17.3% in run 016, before the clock gates of run 020) | run 021, `make idle-power` |
| power | measured | 70.4 mW at typical on the full-load workload | run 021 signoff |
| static IR drop | within 3% per rail | 0.12% and 0.14% of the supply (1.46 and 1.74 mV) | run 021 signoff |
| DRC, LVS, antenna, routing | clean | DRC 0 violations (862 rules, 44 min); LVS, antenna (0 nets) and routing (0 violations) pass | run 021 signoff |
| mutants | 26 of 30 and 14 of 20 caught | 28 of 30 and 18 of 20; the survivors are argued equivalent in the test plan | run 021 signoff, and in CI |
| coverage | 90% of lines and branches | 100% lines, 99.7% branches at LANES = 4 | run 021 signoff, and in CI |

What is closed: the specification and interface, the design review table, the RTL of every unit at LANES = 4 and 8,
the reference model and the self-checking testbench (ten runs, bit-exact at both lane counts), the constraints of
both modes, the floorplan, pin, grid, scan, clock-tree and placement scripts, the flow's parasitics fitted to
sign-off's extraction (run 018), global and detailed routing without overflow or violation, the timing ECO stage on
the routed database, setup and hold at every corner, port skew, idle power, DRC, LVS, and our own scan-flush,
four-state, floorplan, clock-lead, port-clock and leaf-fanout checks, each with its failing case.

What is open, each with its figure:

- Clock edges of 16 capture registers, 217.3 ps against 150 at typical (run 021). They hang on level-5 nets of the
  register tree whose buffer stands 260 to 525 um away. The tree stage's placement estimate read 0.120 to 0.154 ns
  for them at slow, under its limit of 0.16 ns, while routing made them up to 2.05 times slower; the ECO rounds
  leave the clock of port registers alone. Three attempts: the ECO repeaters of runs 015 to 017 (port skew broke),
  the port-register clock step of run 019 (passed there, 110.6 ps, but the tree of run 020 put the capture registers
  on a long net), and the tree-stage repeaters of run 021 (16 registers left). The next step is the tree-stage limit
  at 0.11 ns on estimates, which takes 113 registers on run 021's tree.
- Slew of one checkpoint memory input at slow (0.620 ns against 0.595) and the capacitance of three pins at slow
  (327.8 fF against 300), left by the second ECO round's routing; run 019 had 23 and 4 pins.
- The functional ECOs (run 022): ECO A and ECO B are laid on run 021's routed database by scripts, 207 cells added
  and 98 removed, none moved (0.44% against 1%), with ports, pins, outline and clock tree unchanged and the netlist
  equivalent to the patched RTL. Setup (+0.122 ns) and hold pass; the ECO revision inherits the base's clock-edge,
  slew and capacitance misses and adds none. Its DRC, LVS, bench, power and record checks have not run, ECO A alone
  was not signed off, and release 1.0 waits for both revisions to sign off.
- The hand-off views of run 021's base are built and checked (`make views views-check`, models within 6.7 ps of the
  flat block); those of the ECO revision are not.

## RTL changes since freeze

RTL freeze was declared at commit 9f0ebef. Two changes came later, each for a report:

| Commit | Change | Reason |
|---|---|---|
| 0df1589 | each lane keeps a registered copy of the loop gains | the worst setup paths of runs 016 and 017 ran from the sequencer's gain registers across the die into every lane's shifters |
| 556b9d8 | clock gates for the sequencer's engine registers, each ring band's write holding register and the read data hold | run 016's power table (runs/power-016.rst): the ungated sequencer took 4.1 and the ring's write holding registers 2.6 of the 12.3 mW of idle power, 17.3% of full load against 15%; 11.0% with the gates (run 020) |

The bench, coverage and mutants checks pass on both (runs 019 and 020, and CI).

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
| `make signoff` | rebuilds everything from a clean checkout to GDS, runs `signoff run signoff/tre.toml` and our own checks with their failing cases (about three hours on 8 cores, run 021; outside CI) |
| `make checks` | scan flush, idle power and clock lead on the final database |
| `make port-clock`, `make port-clock-broken` | the spread of port-register clock arrivals and the leaf fanout near the sequencer and register file, and their failing case |
| `make power-breakdown` | the idle and workload power by unit, register group and cell class (runs/power-NNN.rst) |
| `make views`, `make views-check`, `make views-check-broken` | the hand-off views of a routed revision (`VIEW_VARIANT`, default `eco2`): GDS, LEF abstract, netlists, SPEF and Liberty models per corner, SDC per mode, pin order; their read-back and the model-against-flat check (doc/integration.rst) |
| `make eco-rtl`, `make eco-bench` | the ECO A and A+B copies of the RTL, model and cases (eco/a, eco/b) and the bench on the base and both copies |
| `make eco-a`, `make eco-ab` | the functional ECOs on the routed base: synthesis of the patched RTL and the cone import into `eco2`'s final database (variants `eco_a`, `eco_ab`) |

`build/` holds every output. Point it at a cache folder before the first build, for example
`ln -s /var/cache/argonaut-tre/build build`.
