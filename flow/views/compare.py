#!/usr/bin/env python3
import argparse
import csv
import re
import sys
from pathlib import Path

HEADER = ["corner", "port", "check", "slack_ns", "derated_slack_ns", "other_end"]

# Arcs printed for every corner: an input and an output of each interface.
SHOWN = ["smp_valid", "smp_data[0]", "srv_speed_ok", "srv_speed[15]", "reg_req", "reg_wdata[31]", "rpl_valid[0]",
         "rpl_data[63]", "hnd_valid[7]", "hnd_phase[127]", "hnd_lag[0]", "reg_ack", "reg_rdata[0]", "scan_out[0]"]

# Each reset is bounded by set_max_delay -ignore_clock_latency in the block. A model has no such bound, only a
# setup arc that counts the clock insertion, so the top keeps the bound itself and these arcs are not compared.
EXEMPT = {("rst_n", "setup"), ("reg_rst_n", "setup")}


class ReadError(Exception):
    pass


def read_table(path):
    rows = {}
    try:
        handle = open(path, newline="")
    except OSError as error:
        raise ReadError(f"cannot read {path}: {error.strerror}")
    with handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if header != HEADER:
            raise ReadError(f"{path}: header {header}, expected {HEADER}")
        for number, fields in enumerate(reader, start=2):
            if len(fields) != len(HEADER):
                raise ReadError(f"{path}:{number}: cannot read line {fields}")
            corner, port, check, slack, derated, _ = fields
            if check not in ("setup", "hold"):
                raise ReadError(f"{path}:{number}: unknown check {check}")
            try:
                value = None if slack == "none" else float(slack)
                with_derates = None if derated in ("none", "-") else float(derated)
            except ValueError:
                raise ReadError(f"{path}:{number}: cannot read slack in {fields}")
            if (port, check) in rows:
                raise ReadError(f"{path}:{number}: {port} {check} appears twice")
            rows[(port, check)] = (corner, value, with_derates)
    if not rows:
        raise ReadError(f"{path}: no arcs")
    return rows


def compare(corner, flat_path, model_path, tolerance, report, inputs):
    flat = read_table(flat_path)
    model = read_table(model_path)
    for path, rows in ((flat_path, flat), (model_path, model)):
        corners = {row[0] for row in rows.values()}
        if corners != {corner}:
            raise ReadError(f"{path}: corners {sorted(corners)}, expected {corner}")
        for (port, check), (_, slack, derated) in rows.items():
            if (slack is None) != (derated is None):
                raise ReadError(f"{path}: {port} {check} is timed only with or only without derates")
    if set(flat) != set(model):
        only = sorted(set(flat) ^ set(model))
        raise ReadError(f"{corner}: the flat block and the model differ in their ports, such as {only[0]}")

    failures = []
    largest = {"nominal": (0.0, None), "derated": (0.0, None)}
    compared = 0
    margin = {}
    print(f"{corner}: flat block with its parasitics against the timing model, tolerance {tolerance:.0f} ps")
    print(f"  {'port':<16} {'check':<6} {'flat ns':>9} {'model ns':>9} {'diff ps':>8} {'derated':>8}")
    for key in sorted(flat):
        port, check = key
        _, flat_slack, flat_derated = flat[key]
        _, model_slack, model_derated = model[key]
        nominal = derated = None
        if key in EXEMPT:
            verdict = "EXEMPT"
        elif flat_slack is None and model_slack is None:
            verdict = "UNTIMED"
        elif flat_slack is None or model_slack is None:
            verdict = "FAIL"
        else:
            compared += 1
            nominal = (model_slack - flat_slack) * 1000.0
            differences = {"nominal": nominal}
            # Derates reach only the model's clock-to-output arcs, so inputs are compared without them.
            if port in inputs:
                margin[check] = max(margin.get(check, 0.0), (model_derated - flat_derated) * 1000.0)
            else:
                derated = (model_derated - flat_derated) * 1000.0
                differences["derated"] = derated
            verdict = "PASS" if all(abs(value) <= tolerance for value in differences.values()) else "FAIL"
            for kind, value in differences.items():
                if abs(value) > abs(largest[kind][0]):
                    largest[kind] = (value, key)
        flat_text = "none" if flat_slack is None else f"{flat_slack:.4f}"
        model_text = "none" if model_slack is None else f"{model_slack:.4f}"
        nominal_text = "-" if nominal is None else f"{nominal:+.1f}"
        derated_text = "-" if derated is None else f"{derated:+.1f}"
        line = f"  {port:<16} {check:<6} {flat_text:>9} {model_text:>9} {nominal_text:>8} {derated_text:>8}  {verdict}"
        report.write(f"{corner}{line}\n")
        if port in SHOWN or verdict == "FAIL":
            print(line)
        if verdict == "FAIL":
            failures.append(f"{corner} {port} {check}")

    if not compared:
        raise ReadError(f"{corner}: no arc was timed in both")
    print(f"  {compared} arcs compared, {len(failures)} outside {tolerance:.0f} ps")
    for kind, (value, key) in largest.items():
        where = "" if key is None else f" ({key[0]} {key[1]})"
        scope = "without derates" if kind == "nominal" else "with derates, outputs"
        print(f"  largest difference {scope}: {value:+.1f} ps{where}")
    for check, value in sorted(margin.items()):
        print(f"  with derates the model's inputs show up to {value:.0f} ps more {check} slack than the flat block")
    return failures


def main():
    parser = argparse.ArgumentParser(description="Port timing of the timing model against the flat block")
    parser.add_argument("--tolerance-ps", type=float, required=True)
    parser.add_argument("--pins", type=Path, required=True, help="pin order of the block (CSV)")
    parser.add_argument("--report", type=Path, required=True)
    parser.add_argument("--model", type=Path, action="append", required=True,
                        help="a timing model, whose ports must be the pins of the pin order")
    parser.add_argument("corners", nargs="+", help="CORNER:FLAT_TSV:MODEL_TSV")
    args = parser.parse_args()

    inputs = set()
    pins = set()
    try:
        with open(args.pins, newline="") as handle:
            for row in csv.DictReader(handle):
                pins.add(row["pin"])
                if row.get("direction") == "input":
                    inputs.add(row["pin"])
        if not inputs:
            raise ReadError(f"{args.pins}: no input pins")
        for model in args.model:
            ports = set(re.findall(r'^\s*pin\("([^"]+)"\)', model.read_text(), re.M))
            if ports != pins:
                only = sorted(ports ^ pins)
                raise ReadError(f"{model}: {len(ports)} ports against {len(pins)} pins, such as {only[0]}")
        print(f"models: {len(args.model)} read, each with exactly the {len(pins)} pins of the pin order")
        failures = []
        with open(args.report, "w") as report:
            for entry in args.corners:
                parts = entry.split(":")
                if len(parts) != 3:
                    raise ReadError(f"cannot read corner entry {entry}")
                failures += compare(parts[0], Path(parts[1]), Path(parts[2]), args.tolerance_ps, report, inputs)
    except (ReadError, OSError) as error:
        print(f"views_check: FAIL, {error}")
        return 1

    if failures:
        print(f"views_check: FAIL, {len(failures)} arcs outside {args.tolerance_ps:.0f} ps: {', '.join(failures[:8])}")
        return 1
    print(f"views_check: PASS, every timed port arc of the model within {args.tolerance_ps:.0f} ps of the flat block")
    return 0


if __name__ == "__main__":
    sys.exit(main())
