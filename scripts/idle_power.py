#!/usr/bin/env python3
import argparse
import json
import re
import shutil
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_flush import ROOT, CheckError, cell_models, kit_file, netlist_of, run

LIMIT = 0.15
PERIOD_NS = 8.333
COVERAGE = 0.95
RUNS = {"idle": ("idle_start_ns", "idle_end_ns"), "workload": ("load_start_ns", "load_end_ns")}
SCOPE = "idle_power/bench/dut"
BUILD_SECONDS = 3600
RUN_SECONDS = 900
POWER_SECONDS = 1800
STANDARD_GROUPS = ("Sequential", "Combinational", "Clock")


# SIMULATION

def build(netlist, out, listing):
    memories = [kit_file("sg13g2_sram", "verilog", f"RM_IHPSG13_1P_{name}.v")
                for name in ("core_behavioral_bm_bist", "512x64_c2_bm_bist", "256x64_c2_bm_bist")]
    try:
        bench = json.loads(listing.read_text())["bench"]
        sources = [ROOT / name for name in bench["files"]] + [ROOT / "scripts" / "idle_power.sv"]
        includes = [f"-I{ROOT / name}" for name in bench["inc"]]
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise CheckError(f"no bench in {listing}: {error}")
    configuration = ROOT / "scripts" / "idle_power.vlt"
    for source in [configuration, *sources]:
        if not source.is_file():
            raise CheckError(f"{source} is missing")
    objects = out / "obj"
    shutil.rmtree(objects, ignore_errors=True)

    # The model is compiled without optimization, because gcc takes most of an hour to optimize the whole netlist and
    # the plain model still runs the workload in about two minutes.
    run(["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "--timescale", "1ns/1ps",
         "--top-module", "idle_power", "-DFUNCTIONAL", "--trace", "--trace-underscore", "--output-split", "20000",
         "--output-split-cfuncs", "2000", "--build-jobs", "4", "--verilate-jobs", "4", "-CFLAGS", "-O0",
         "--Mdir", str(objects), "-o", "idle_power", *includes,
         str(configuration), *map(str, cell_models(out)), *map(str, memories), str(netlist), *map(str, sources)],
        out / "build.log", BUILD_SECONDS)
    return objects / "idle_power"


def figures(log):
    text = Path(log).read_text(errors="replace")
    lines = text.splitlines()
    verdicts = [line for line in lines if line in ("BENCH PASS", "BENCH FAIL")]
    if verdicts != ["BENCH PASS"] or "ERROR" in text:
        errors = [line for line in lines if "ERROR" in line][:5]
        raise CheckError(f"the bench does not pass on this netlist, see {log}\n    " + "\n    ".join(errors))
    found = {}
    for line in lines:
        match = re.fullmatch(r"FIGURE (\w+) (\S+)", line)
        if match:
            found[match.group(1)] = float(match.group(2))
    return found


def run_arguments(listing, name):
    """The design file's other plusargs for the run, such as a patched copy's +cases folder."""
    try:
        entries = json.loads(listing.read_text())["bench"]["plusargs"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise CheckError(f"no bench runs in {listing}: {error}")
    for entry in entries:
        words = entry.split()
        if words and words[0] == f"+test={name}":
            return words[1:]
    raise CheckError(f"{listing} lists no bench run +test={name}")


def simulate(binary, name, out, listing):
    extra = run_arguments(listing, name)
    first = out / f"{name}.log"
    run([str(binary), f"+test={name}", *extra, f"+period_ns={PERIOD_NS}"], first, RUN_SECONDS, cwd=ROOT)
    found = figures(first)
    start_name, end_name = RUNS[name]
    if start_name not in found or end_name not in found:
        raise CheckError(f"the {name} run prints no FIGURE {start_name} and {end_name}, see {first}")
    start, end = found[start_name], found[end_name]

    # The bench is deterministic, so the second run repeats the first and dumps the window that it printed.
    vcd = out / f"{name}.vcd"
    second = out / f"{name}_dump.log"
    run([str(binary), f"+test={name}", *extra, f"+period_ns={PERIOD_NS}", f"+vcd={vcd}", f"+start_ns={start}",
         f"+end_ns={end}"], second, RUN_SECONDS, cwd=ROOT)
    repeated = figures(second)
    if repeated != found:
        raise CheckError(f"the dump run of {name} printed other figures than the first run, see {second}")
    if "POWER DUMP END" not in second.read_text() or not vcd.is_file():
        raise CheckError(f"the {name} run wrote no complete activity dump, see {second}")
    return vcd, start, end


# POWER

def power(netlist, spef, vcd, name, out):
    report = out / f"{name}_power.json"
    if report.exists():
        report.unlink()
    log = out / f"{name}_power.log"
    script = ROOT / "scripts" / "idle_power.tcl"
    environment = {"TRE_NETLIST": str(netlist), "TRE_SPEF": str(spef or ""), "TRE_VCD": str(vcd),
                   "TRE_SCOPE": SCOPE, "TRE_REPORT": str(report)}
    run(["sta", "-no_init", "-no_splash", "-threads", "4", "-exit", str(script)], log, POWER_SECONDS, cwd=ROOT,
        environment=environment)
    text = log.read_text(errors="replace")
    annotated = re.search(r"^vcd\s+(\d+)$", text, re.M)
    unannotated = re.search(r"^unannotated\s+(\d+)$", text, re.M)
    if annotated is None or unannotated is None:
        raise CheckError(f"no activity annotation report in {log}")
    coverage = int(annotated.group(1)) / (int(annotated.group(1)) + int(unannotated.group(1)))
    if not report.is_file():
        raise CheckError(f"sta wrote no power report, see {log}")
    try:
        groups = json.loads(report.read_text())
        values = {group: groups[group]["total"] for group in (*STANDARD_GROUPS, "Macro", "Total")}
    except (ValueError, KeyError, TypeError) as error:
        raise CheckError(f"unreadable power report {report}: {error}")
    values["standard"] = sum(values[group] for group in STANDARD_GROUPS)
    values["coverage"] = coverage
    return values


def main():
    parser = argparse.ArgumentParser(description="Idle standard-cell power against full-load replay")
    parser.add_argument("design", type=Path, help="netlist (.v) or database (.odb) of the design")
    parser.add_argument("--spef", type=Path, help="parasitics of the final database")
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "checks" / "idle_power")
    parser.add_argument("--bench", type=Path, default=ROOT / "design.json",
                        help="design file whose bench drives the netlist, with paths from the project's root "
                             "(a patched copy's design_root.json for an ECO revision)")
    args = parser.parse_args()

    design = args.design.absolute()
    if not design.is_file():
        raise CheckError(f"{args.design} is missing")
    spef = None
    if args.spef:
        spef = args.spef.absolute()
        if not spef.is_file():
            raise CheckError(f"{args.spef} is missing")
    out = args.out.absolute()
    out.mkdir(parents=True, exist_ok=True)

    print(f"idle_power: netlist {args.design}")
    if spef:
        print(f"idle_power: parasitics {args.spef}, propagated clocks")
    else:
        print("idle_power: no SPEF, so wire loads are left out and clocks are ideal. "
              "Figures from a netlist before the clock tree are estimates.")
    netlist = netlist_of(design, out)
    listing = args.bench.absolute()
    if not listing.is_file():
        raise CheckError(f"{args.bench} is missing")
    print(f"idle_power: bench of {args.bench}")
    binary = build(netlist, out, listing)

    results = {}
    for name in RUNS:
        vcd, start, end = simulate(binary, name, out, listing)
        results[name] = power(netlist, spef, vcd, name, out) | {"start": start, "end": end}

    print()
    print(f"{'run':<9} {'window (ns)':>22} {'activity':>9} {'sequential':>11} {'combinational':>14} {'clock':>9} "
          f"{'std cells':>10} {'memories':>9}   (mW, typical corner)")
    for name, values in results.items():
        window = f"{values['start']:.1f} - {values['end']:.1f}"
        print(f"{name:<9} {window:>22} {values['coverage']:>8.1%} {values['Sequential'] * 1e3:>11.3f} "
              f"{values['Combinational'] * 1e3:>14.3f} {values['Clock'] * 1e3:>9.3f} "
              f"{values['standard'] * 1e3:>10.3f} {values['Macro'] * 1e3:>9.3f}")

    short = [name for name, values in results.items() if values["coverage"] < COVERAGE]
    if short:
        print(f"idle_power: FAIL, the activity covers less than {COVERAGE:.0%} of the pins in the {', '.join(short)} "
              "run")
        return 1
    if results["workload"]["standard"] <= 0:
        print("idle_power: FAIL, the workload run shows no standard-cell power")
        return 1
    ratio = results["idle"]["standard"] / results["workload"]["standard"]
    print()
    print(f"idle / workload standard-cell power: {ratio:.1%}, limit {LIMIT:.0%}")
    if ratio > LIMIT:
        print(f"idle_power: FAIL, idle standard-cell power is {ratio:.1%} of full-load replay")
        return 1
    print(f"idle_power: PASS, idle standard-cell power is {ratio:.1%} of full-load replay")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"idle_power: FAIL, {error}")
        sys.exit(1)
