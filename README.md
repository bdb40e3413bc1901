# Argonaut-TRE

Argonaut-TRE is the turnaround reacquisition engine of a serpentine tape drive's read channel, built as one flat block
in IHP SG13G2 at 120 MHz. It keeps the last 4,096 samples of eight tracks in a ring of eight 512x64 SRAMs. After each
tape reversal its replay lanes recover timing backward through the ring, save loop checkpoints in a ninth SRAM, replay
forward from the earliest locked checkpoint at 2.5 times tape rate, and hand phase and frequency to the detector's
forward loops.

![Final layout, run 030](runs/img/030-final-layout.png)

The picture is the routed base of run 030: eight ring memories in three rows and the checkpoint memory under ring 3
(grey), one opening in row M between ring 3 and ring 4, the lanes of band A above row M and of band B below it
(one colour a lane), the sequencer and register file in the north gap, the output registers at the east edge, and
the spare cell groups (gold).

The specification is in [doc/specification.rst](doc/specification.rst), the ports and registers in
[doc/interface.rst](doc/interface.rst), chip integration in [doc/integration.rst](doc/integration.rst), the review
findings in [doc/design_review.rst](doc/design_review.rst), the test plan in [doc/testplan.rst](doc/testplan.rst)
and the run records in [runs/](runs/).

## Status

### Release 1.1: spare cells and a metal-only revision (open)

Release 1.1 adds 890 spare cells in 49 groups to the base, so that a change after the masks are cut touches only
metal and via masks, and lays ECO A and ECO B a second time on those spares (`signoff/tre_metal.toml`, variant
`metal`). Shift mode now times `scan_en` and the recovery and removal of both reset ports, and the four-state check
runs the laid-out `LANES = 4` build. The base and both full-layer revisions are signed off; the metal-only revision
misses setup and two electrical limits after three attempts, and the release runs and the tag are not made.

| Target | Requirement | Base (run 030) | ECO A and B (run 032) | Metal-only revision (run 031) |
|---|---|---|---|---|
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 30 checks; ECO A alone: SIGNOFF PASS, 30 | SIGNOFF FAIL: slack and electrical open (pending) |
| core clock | 120 MHz at slow | +0.196 ns | +0.199 ns; ECO A alone +0.196 ns | **-2.268 ns**, 4 endpoints (ECO B's flags) |
| shift mode | setup and hold of every input, `scan_en` and resets included | setup +3.415 ns; `scan_en` to 5,712 enable pins, hold +0.631 ns; reset removal +0.190 ns | setup +2.555 ns; `scan_en` to 5,716 enable pins, hold +0.632 ns; reset removal +0.172 ns | setup +1.787 ns; `scan_en` hold +0.632 ns, reset removal +0.190 ns |
| hold | met at every corner | +0.030 ns | +0.030 ns | +0.030 ns |
| slew, capacitance, fanout | within limits | 0 pins over | 0 pins over | **2 slew pins** (2.643 ns against 2.507), **2 capacitance pins** (307.4 fF against 300) |
| spare cells | at most 2% of the placed cells, near the ECO logic | 890 (1.84% of 48,413; 13,775 um2); every logic cell within 238 um of a group | 890 kept, none used (1.83% of 48,535) | 147 spares, 41 freed cells, 7 diodes in use; 50 cells left dead and tied |
| frozen layout | metal and vias alone (metal-only) | -- | ports, pins, pin order, outline and clock tree unchanged; 0.43% of the cells added or removed (ECO A alone 0.31%) | `base_layers`, ports, pins, pin order, outline and clock tree unchanged |
| equivalence, LVS, antenna, DRC | clean | pass, DRC 0 | pass, DRC 0 | pass, DRC 0, 0 antenna nets |
| four-state reset | no unknown output after reset, `LANES = 4` | FOURSTATE PASS | FOURSTATE PASS on the A+B RTL | FOURSTATE PASS on the A+B RTL |
| idle power | at most 15% of full load | 13.1% (9.21 of 70.1 mW) | 13.3% (9.26 of 69.8 mW) | 13.2% (9.22 of 70.0 mW) |
| power | measured | 71.8 mW at typical | 71.6 mW | 71.8 mW |
| clock edges, port skew | 150 ps; 0.5 ns in func | 122.0 ps; 0.142 ns (shift: 0.821 of 1.2 ns) | 122.0 ps; 0.141 ns (shift: 0.819 ns) | 122.0 ps; 0.142 ns (shift: 0.819 ns) |
| own checks | each passes and fails on its spoiled copy | 17 of 17 | 18 of 18, both revisions' four-state and spare reports among them | 18 of 18; masks changed: Metal1 to Metal5, Via1 to Via4 |

The base was laid from an empty build folder with `make eco` at commit 1cc71c6 and signed off with `signoff run
signoff/tre.toml --record` at commit c43cb45, whose constraint change reaches only shift mode (runs/030). Its own
checks ran with `CHECKS_ONLY=1 PART=base bash scripts/signoff.sh`. The metal-only revision is the stage of commit
6377c17 (runs/031); the full-layer revisions are those of commit 215c0de (runs/032), with their own checks run
by `CHECKS_ONLY=1 PART=eco`. All sign-off runs of this table used `--record`, so their `record` check was not
judged. Figures of runs 026 to 029, the earlier bases of this release, are in their records.

What is open:

- **The metal-only revision misses setup by 2.268 ns on 4 endpoints, and slew and capacitance on 2 pins each.**
  Three attempts missed: run 027 (-10.924 ns, lane groups far from the changed logic), run 029 (-2.790 ns
  estimated, groups moved), and run 031 (-2.268 ns, freed cells reused, binding on connectivity, spare buffers on
  long nets). The worst path crosses the die twice, because the sequencer's spare group holds no nand2b and the
  patch's two nand2b cells were bound 1,020 and 663 um away. Closing it needs a spare mix with the patch's types in
  the sequencer's group, which changes the base. Both misses are on `signoff/pending`.
- The release runs (`--release`) on the four configurations, the release note and the tag `release-1.1` are not
  made, and no single `make signoff` has run this release from one commit.
- The metal-only stage mends antennas with spare diodes only; a layer change is not tried.
- One spare flop lost its fixed placement status in routing without moving (run 026), so the spare report accepts
  fixed or placed spares.

### Release 1.0: both revisions are signed off

**Release 1.0: both revisions are signed off.** `make signoff` gave SIGNOFF PASS on the base (run 023) and on the
ECO revision (run 024), and `signoff run --release` then gave SIGNOFF PASS on each against the recorded figures
(runs/025-release-1.0.rst). All our own checks pass on both revisions. Nothing is on the pending list.

Two revisions are built from the same routed database:

* the base (`signoff/tre.toml`, variant `eco2`): the RTL at freeze with the two later changes listed below;
* the ECO revision (`signoff/tre_eco.toml`, variant `eco_ab`): ECO A (a lane zeroes its timing error while the
  slicer input is under an eighth of full scale) and ECO B (a sticky unlocked-track flag with its lane number at
  register 0x0A) laid by script on the base's routed database. ECO A alone, which awaits the drive customer's
  approval, is built on the base too (`signoff/tre_eco_a.toml`, variant `eco_a`).

The figures below come from run 023, `make signoff` (`RECORD=1 NUM_CORES=8 bash scripts/signoff.sh`) in a clean
checkout at commit 166bad1 with the pending list emptied (commit 98fce24), for the base, and from run 024, the ECO
part of the same script (`PART=eco`, commit 9a880e4) in that checkout, for the ECO revisions, unless a row names
another run. Commits after 9a880e4 change only documents, run records, `runs/signoff.csv`, a comment of
`signoff/tre_eco.toml`, the sign-off configuration of ECO A alone, and `scripts/signoff.sh`, `scripts/checks.mk`
and `scripts/fourstate.sh` for the ECO revision's failing cases (commit 4c0dd98). Release 1.0 is the commit tagged
`release-1.0`.

| Target | Requirement | Base (run 023) | ECO revision (run 024) |
|---|---|---|---|
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks; release run: SIGNOFF PASS, 30 | SIGNOFF PASS, 30 checks; release run: SIGNOFF PASS, 31 |
| lane throughput | at least 995 stored samples per lane per 1,000 cycles | 1000.0 (bench `workload`, LANES = 4) | 1000.0 |
| loop latency | at most 7 cycles | 7 (6 at LANES = 8), bit-exact against the model with 3 steps of loop delay | 7 |
| catch-up | about 6,830 cycles at LANES = 8, lanes/8 of that rate at 4 | 39,311 cycles (bench `workload`, LANES = 4) | 39,311 cycles |
| cell count | about 32,000; LANES set nearest | 35,307 logic cells, 45,335 synthesized, 47,334 placed | 35,151 logic, 45,026 synthesized, 47,476 placed |
| core clock | 120 MHz at slow, 1.08 V, 125 C, 5% OCV, 250 ps | setup met, worst slack +0.119 ns at slow (func) | +0.112 ns |
| hold | met at every corner | met in both modes, worst +0.061 ns at fast | +0.058 ns |
| clock edges | at most 150 ps at typical | 105.4 ps (u_ckpt.memory_address[1]), 0 of 5,597 registers over | 105.4 ps, 0 of 5,601 over |
| port skew | port registers within 0.5 ns of the mean arrival | 0.310 ns at slow (u_capture.word[57]); our check reads offsets of -0.193 to +0.325 ns | 0.312 ns; -0.190 to +0.327 ns |
| slew, capacitance, fanout | within limits at every corner | 0 pins over; worst slew 0.532 ns against 0.595 (checkpoint A_DIN[14]), capacitance 268.7 fF against 300, fanout 8 of 8 | 0 pins over; 0.532 ns, 274 fF, 8 of 8 |
| ECO size | each ECO at most 1% of standard cells added or moved | -- | 207 added, 98 removed, 0 moved or resized: 0.44% for ECO A and B together; ECO A alone 148 added, 77 removed (0.31%), SIGNOFF PASS on `signoff/tre_eco_a.toml` |
| frozen layout | ports, pins, pin order, outline, clock tree unchanged | -- | unchanged; the clock tree only gains ECO B's four flops on existing leaves |
| equivalence | the final netlist equals its RTL | equiv and rtl pass | equiv and rtl pass against the patched RTL |
| timing-error stage | 1.0 ns more slack than the rest, for ECO A | 2.68 to 3.30 ns more than the rest of each lane on extracted parasitics (`make stage-report`) | -- |
| outline | the die of 4.60e6 to 4.65e6 um2, about 1.6 : 1 at 46% utilization | die 2,719.68 x 1,708.56 um (4,646,736 um2); core 2,689.92 x 1,678.32 um, 1.60 : 1; 46.1% routed (788,235 um2 of standard cells) | same die; 46.1% (789,322 um2) |
| memory clock lead | at least 0.9 ns at slow | every memory leads its registers by 1.210 ns or more with parasitics (`make clock-lead`) | 1.210 ns |
| row-M opening | crossing signals fit the free tracks | one opening of 1,121 um, no global-route overflow (runs 009 and 023) | unchanged |
| leaf fanout near the sequencer and register file | at most 6 (DR-9) | 0 of 1,204 leaves over 6 registers (`make port-clock`) | 0 of 1,204 |
| scan | full scan, 9 chains, none crossing domains, buffered ports | 8 chains of 683 or 684 on clk, 127 on reg_clk; flush passed on all 5,597 scan flops of the routed netlist | flush passed on 5,601 |
| idle power | at most 15% of full-load replay | 11.3% (7.79 of 68.9 mW) on the routed netlist with parasitics (`make idle-power`) | 11.4% |
| power | measured | 70.7 mW at typical on the full-load workload | 70.5 mW |
| static IR drop | within 3% per rail | 0.12% and 0.14% of the supply (1.45 and 1.69 mV) | 0.12% and 0.14% |
| DRC, LVS, antenna, routing | clean | DRC 0 (862 rules, 36 min); LVS, antenna (0 nets) and routing (0 violations) pass | the same |
| four-state reset | no unknown output after reset | FOURSTATE PASS of a LANES = 8 build, not the laid-out LANES = 4 | the same, on the patched RTL |
| mutants | 26 of 30 and 14 of 20 caught | 29 of 30 and 18 of 20; the survivors are argued in the test plan | 29 of 30 and 18 of 20 |
| coverage | 90% of lines and branches | 100% lines, 99.7% branches at LANES = 4 | 100%, 99.7% |

What is closed: the specification and interface, the design review table, the RTL of every unit at LANES = 4 and 8,
the reference model and the self-checking testbench (ten runs, bit-exact at both lane counts, and twelve on the ECO
revision), the constraints of both modes, the floorplan, pin, grid, scan, clock-tree and placement scripts, the
flow's parasitics fitted to sign-off's extraction (run 018), global and detailed routing without overflow or
violation, the timing ECO stage on the routed database, and every sign-off check of both revisions: setup and hold
at every corner, clock edges, port skew, slew, capacitance and fanout, idle power, DRC, LVS. Our own scan-flush,
four-state, floorplan, clock-lead, port-clock, leaf-fanout and idle-power checks pass on both revisions, and each
fails on its spoiled copy of both (the ECO revision's failing cases by `PART=eco-broken` at commit 4c0dd98, run
024). The hand-off views of both revisions are built and read back (`make views views-check`: every model within
6.9 ps of the flat block at every corner, read-back within 1 ps).

What is open or not checked:

- Release 1.0's shift mode held `scan_en` at 1 and cut the removal check of both reset ports, so neither was timed
  in any sign-off mode, and its four-state check simulated `LANES = 8`. Release 1.1 times both and checks the
  `LANES = 4` build (run 030); release 1.0 was not signed off again.
- Metal density: sign-off's DRC notes that density was not checked, and no metal fill is drawn beyond the flow's
  filler cells. Fill and the density check are left to the chip.
- The memories are black boxes to DRC and LVS, which check them only at their edge (the kit's views).
- Power figures come from simulation without cell delays, so glitch power is left out.
- The mutants that survive (1 of 30, 2 of 20) are argued in the test plan, not caught.
- How the runs were made: run 023 started at commit 166bad1, and the pending list was emptied (98fce24) in that
  checkout before its sign-off began; run 024 ran the ECO part at commit 9a880e4 in the same checkout beside run
  023's checks; ECO A alone was signed off there with `signoff/tre_eco_a.toml` before that file was committed. No
  single `make signoff` has yet run both parts after each other from one commit.

Closure history, in the run records: the clock edges of the capture registers missed the limit in runs 015 to 021
(217.3 ps at typical in run 021) and were closed in run 023, once the tree stage put a repeater among every group
of clock sinks that a memory separates from its driver; the last slew and capacitance misses (one memory input and
three pins in run 021) closed when the timing ECO began to read them from sign-off's extraction instead of
placement estimates.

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
| `make ci` | the test command: lint, signoff's lock, design, bench, coverage and mutants checks, the four-state reset check of the laid-out LANES = 4 build and of LANES = 8, the flow through global placement with its constraint, macro and supply checks, the floorplan check, and `signoff run --early` on the placed database |
| `make model` | regenerates the test cases in tests/cases from the reference model |
| `make bench` | builds and runs the testbench on the RTL outside signoff |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `final` | the physical flow (variant `base`) stage by stage, restarting from the saved database of the stage before |
| `make eco` | the flow to GDS, then two rounds of the timing ECO on its routed database (variants `eco` and `eco2`; `eco2` is signed off) |
| `make test-input-report` | the shift-mode endpoints and worst setup and hold paths of `scan_en`, `rst_n` and `reg_rst_n`, on a sign-off run's parasitics (`TEST_INPUT_VARIANT`, `TEST_INPUT_SIGNOFF`) |
| `make stage-report` | setup slack of each lane's timing-error register against the rest of the lane, on signoff's parasitics |
| `make final-picture` | the picture of a variant's final layout |
| `make signoff` | rebuilds everything from a clean checkout: the base to GDS, `signoff run signoff/tre.toml`, our own checks with their failing cases and the views; then ECO A and B on the routed base, `signoff run` on `signoff/tre_eco.toml` and `signoff/tre_eco_a.toml`, our own checks and the views of the ECO revision; then the metal-only revision, `signoff run signoff/tre_metal.toml`, its own checks, mask comparison and views. `RECORD=1` renews runs/signoff.csv, `RELEASE=1` applies the release bars, `PART=base`, `PART=eco` or `PART=metal` runs one part, `PART=eco-broken` the ECO revision's failing cases alone, `CHECKS_ONLY=1` a part's own checks on its built results without layout and sign-off. Outside CI: the base part took 2 h 24 min on 8 cores without the views (run 023), the ECO part 1 h 14 min beside it (run 024) |
| `make checks` | scan flush, idle power and clock lead on the final database |
| `make port-clock`, `make port-clock-broken` | the spread of port-register clock arrivals and the leaf fanout near the sequencer and register file, and their failing case |
| `make power-breakdown` | the idle and workload power by unit, register group and cell class (runs/power-NNN.rst) |
| `make views`, `make views-check`, `make views-check-broken` | the hand-off views of a routed revision (`VIEW_VARIANT`, default `eco2`; `VIEW_VARIANT=eco_ab VIEW_SIGNOFF=signoff/tre_eco.toml` for the ECO revision): GDS, LEF abstract, netlists, SPEF and Liberty models per corner, SDC per mode, pin order; their read-back and the model-against-flat check (doc/integration.rst) |
| `make eco-rtl`, `make eco-bench` | the ECO A and A+B copies of the RTL, model and cases (eco/a, eco/b) and the bench on the base and both copies |
| `make spare-report`, `make spare-report-broken` | count, area and share of the spare cells, each group against its mix, their supplies and ties, and the largest distance from a logic cell to a group (`SPARE_VARIANT`, `SPARE_MODE=metal` after a metal-only change), and its failing case |
| `make eco-metal`, `make eco-metal-synth` | the metal-only revision: the A+B RTL synthesized with the spare logic types alone, and ECO A and B bound to the spare cells of `eco2`'s final database (variant `metal`) |
| `make metal-masks`, `make metal-masks-broken` | the GDS layers that differ between the base and the metal-only revision, which fails on any layer but Metal1 to Metal5 and Via1 to Via4, and its failing case |
| `make eco-a`, `make eco-ab` | the functional ECOs on the routed base: synthesis of the patched RTL and the cone import into `eco2`'s final database (variants `eco_a`, `eco_ab`) |

`build/` holds every output. Point it at a cache folder before the first build, for example
`ln -s /var/cache/argonaut-tre/build build`.
