# Argonaut-TRE

Argonaut-TRE is the turnaround reacquisition engine of a serpentine tape drive's read channel, built as one flat block
in IHP SG13G2 at 120 MHz. It keeps the last 4,096 samples of eight tracks in a ring of eight 512x64 SRAMs. After each
tape reversal its replay lanes recover timing backward through the ring, save loop checkpoints in a ninth SRAM, replay
forward from the earliest locked checkpoint at 2.5 times tape rate, and hand phase and frequency to the detector's
forward loops.

LAYOUT_PICTURE

The specification is in [doc/specification.rst](doc/specification.rst), the ports and registers in
[doc/interface.rst](doc/interface.rst), the review findings in [doc/design_review.rst](doc/design_review.rst), the
test plan in [doc/testplan.rst](doc/testplan.rst) and the run records in [runs/](runs/).

## Status

TARGET_TABLE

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
