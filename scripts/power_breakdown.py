#!/usr/bin/env python3
import argparse
import csv
import filecmp
import json
import re
import sys
import textwrap
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from idle_power import PERIOD_NS, POWER_SECONDS, SCOPE, STANDARD_GROUPS
from scan_flush import ROOT, CLOCK_GATE, CheckError, Netlist, cell_models, memory_blackboxes, module_ports, pass_through, \
    run

RUNS = ("idle", "workload")
COMPONENTS = ("internal", "switching", "leakage")
UNITS = ("u_capture", "u_ring", "u_ckpt", "u_seq", "u_regs", "u_regport", "u_outreg")
RESET_UNITS = ("u_core_rstsync", "u_port_rstsync", "u_core_reset_sync", "u_port_reset_sync")
CLOCK_FAMILIES = ("clkbuf", "clkload", "delaybuf", "eco_clkbuf", "cts")
REPAIR_FAMILIES = ("fanout", "wire", "load_slew", "max_cap", "max_length", "rebuffer", "split", "hold", "input",
                   "output", "port_buffer", "eco")
CLASSES = ("clock tree", "clock gates", "registers", "logic", "repair buffers", "memories")
STANDARD_CLASSES = CLASSES[:5]
REGISTER = re.compile(r"^sg13g2_(s?df|dl[hl])")
SUM_TOLERANCE = 1e-3
LINE = 118


# NAMES AND CLASSES

def unit_of(name):
    for unit in UNITS:
        if name.startswith(unit + ".") or name.startswith(unit + "["):
            return unit
    for unit in RESET_UNITS:
        if name.startswith(unit + "."):
            return "reset synchronizers"
    if name.startswith("u_icg_"):
        return "top clock gates"
    match = re.match(r"gen_lane\[(\d+)\]\.u_lane\.", name)
    if match:
        return f"gen_lane[{match.group(1)}]"
    return None


def family_of(name):
    if re.fullmatch(r"_\d+_", name):
        return "synthesis logic"
    for family in CLOCK_FAMILIES + REPAIR_FAMILIES:
        if name.startswith(family):
            return family
    match = re.match(r"[A-Za-z]+", name)
    return match.group(0) if match else "other"


def class_of(name, cell, clock):
    if cell.startswith("RM_"):
        return "memories"
    if cell == CLOCK_GATE:
        return "clock gates"
    if clock:
        return "clock tree"
    if REGISTER.match(cell):
        return "registers"
    if unit_of(name) is None and family_of(name) in REPAIR_FAMILIES:
        return "repair buffers"
    return "logic"


def register_of(name):
    """RTL register of a flop: the instance name without the bit index and the mapping suffix."""
    base = name.split("$", 1)[0]
    return re.sub(r"(\[\d+\])+$", "", base)


# NETLIST GRAPH

def connections(netlist, directions):
    drivers = {}
    loads = defaultdict(list)
    for name, (master, pins) in netlist.instances.items():
        for pin, text in pins.items():
            direction = directions.get(master, {}).get(pin)
            if direction is None:
                raise CheckError(f"{master} has no pin {pin} (instance {name})")
            for net in re.split(r"[{},]", text):
                net = net.strip().lstrip("\\").strip()
                if not net or re.fullmatch(r"\d+'[bh][0-9a-fA-F]+", net):
                    continue
                net = netlist.find(net)
                if direction == "output":
                    drivers[net] = (name, pin)
                else:
                    loads[net].append((name, pin))
    return drivers, loads


def output_nets(netlist, name, directions):
    master, pins = netlist.instances[name]
    return [netlist.find(pins[pin].strip()) for pin in pins if directions[master].get(pin) == "output"]


def clock_branch(netlist, drivers, name):
    """The clock gate or port that a register's clock comes from."""
    net = netlist.find(netlist.instances[name][1].get("CLK", "").strip())
    for _ in range(256):
        if net in netlist.port_of:
            return netlist.port_of[net]
        driver = drivers.get(net)
        if driver is None:
            return "none"
        master, pins = netlist.instances[driver[0]]
        if master == CLOCK_GATE:
            return driver[0]
        through = pass_through(master)
        if through is None or through[0] not in pins:
            return "none"
        net = netlist.find(pins[through[0]].strip())
    return "none"


def attribute(instances, netlist, directions, drivers, loads):
    """Share of every instance's power that each group of registers, gates, memories or ports takes."""
    owner = {}
    for name, row in instances.items():
        cell = row["cell"]
        if REGISTER.match(cell):
            unit = unit_of(name) or "other"
            branch = clock_branch(netlist, drivers, name)
            kind = "free" if branch == "clk" else ("reg_clk" if branch == "reg_clk" else "gated")
            owner[name] = (unit, kind, register_of(name))
        elif cell == CLOCK_GATE:
            unit = unit_of(name) or "other"
            owner[name] = (unit, "clock gates", register_of(name))
        elif cell.startswith("RM_"):
            owner[name] = (unit_of(name) or "other", "memories", name)

    # Clock network cells go to the registers, gates and memories that they clock, one share each.
    def clock_sinks(name, seen):
        found = []
        for net in output_nets(netlist, name, directions):
            for load, pin in loads.get(net, []):
                if load in owner:
                    found.append(owner[load])
                elif instances.get(load, {}).get("clock") and load not in seen:
                    seen.add(load)
                    found.extend(clock_sinks(load, seen))
        return found

    # Other cells go to the registers, gates, memories and ports in their fanout, one share each.
    port_owner = ("ports", "outputs", "ports")
    cone = {}

    def data_sinks(start):
        stack = [(start, False)]
        while stack:
            name, expanded = stack.pop()
            if expanded:
                found = set()
                for net in output_nets(netlist, name, directions):
                    if net in netlist.port_of:
                        found.add(port_owner)
                    for load, pin in loads.get(net, []):
                        if load in owner:
                            found.add(owner[load])
                        elif cone.get(load):
                            found.update(cone[load])
                cone[name] = frozenset(found)
                continue
            if name in cone:
                continue
            cone[name] = None
            stack.append((name, True))
            for net in output_nets(netlist, name, directions):
                for load, pin in loads.get(net, []):
                    if load not in owner and load not in cone:
                        stack.append((load, False))
        return cone[start]

    shares = {}
    clock_cache = {}
    for name, row in instances.items():
        if name in owner:
            shares[name] = {owner[name]: 1.0}
            continue
        if row["clock"]:
            if name not in clock_cache:
                clock_cache[name] = clock_sinks(name, {name})
            found = clock_cache[name]
            if not found and name.startswith("clkload"):
                # A dummy load of the tree has no output, so it takes the sinks of the net that it loads.
                master, pins = netlist.instances[name]
                inputs = [netlist.find(pins[pin].strip()) for pin in pins if directions[master].get(pin) == "input"]
                driver = drivers.get(inputs[0]) if inputs else None
                if driver:
                    if driver[0] not in clock_cache:
                        clock_cache[driver[0]] = clock_sinks(driver[0], {driver[0]})
                    found = clock_cache[driver[0]]
            counts = defaultdict(float)
            for sink in found:
                counts[sink] += 1.0 / len(found)
            shares[name] = dict(counts) or {("no sink", "clock", name): 1.0}
            continue
        found = data_sinks(name)
        shares[name] = {sink: 1.0 / len(found) for sink in found} or {("no sink", "logic", name): 1.0}
    return shares


# POWER RUNS

def power_run(netlist_file, spef, vcd, name, out):
    table = out / f"{name}_instances.tsv"
    report = out / f"{name}_power.json"
    for stale in (table, report):
        if stale.exists():
            stale.unlink()
    log = out / f"{name}_power.log"
    environment = {"TRE_NETLIST": str(netlist_file), "TRE_SPEF": str(spef or ""), "TRE_VCD": str(vcd),
                   "TRE_SCOPE": SCOPE, "TRE_REPORT": str(report), "TRE_INSTANCES": str(table)}
    run(["sta", "-no_init", "-no_splash", "-threads", "4", "-exit", str(ROOT / "scripts" / "power_breakdown.tcl")],
        log, POWER_SECONDS, cwd=ROOT, environment=environment)
    text = log.read_text(errors="replace")
    if "instances written" not in text or not table.is_file() or not report.is_file():
        raise CheckError(f"sta wrote no instance power, see {log}")
    unannotated = re.search(r"^unannotated\s+(\d+)$", text, re.M)
    if unannotated is None:
        raise CheckError(f"no activity annotation report in {log}")

    instances = {}
    with open(table) as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            try:
                instances[row["instance"]] = {
                    "cell": row["cell"], "clock": row["clock"] == "1",
                    **{component: float(row[component]) for component in COMPONENTS},
                    "output_density": float(row["output_density"])}
            except (KeyError, TypeError, ValueError) as error:
                raise CheckError(f"unparsed line in {table}: {row} ({error})")
    try:
        groups = json.loads(report.read_text())
        total = groups["Total"]
    except (ValueError, KeyError) as error:
        raise CheckError(f"unreadable power report {report}: {error}")

    # The instances must add up to the design's own report.
    for component in COMPONENTS:
        summed = sum(row[component] for row in instances.values())
        if abs(summed - total[component]) > SUM_TOLERANCE * max(total["total"], 1e-12):
            raise CheckError(f"the {name} instances add up to {summed:.4e} W of {component} power, the design "
                             f"report to {total[component]:.4e} W, see {log}")
    standard = sum(groups[group]["total"] for group in STANDARD_GROUPS)
    return instances, standard, int(unannotated.group(1))


# TABLES

def paragraph(text):
    return textwrap.wrap(text, LINE) + [""]


def milliwatts(value):
    return f"{value * 1e3:.3f}"


def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        cells = [str(cell).rjust(width) if re.fullmatch(r"[\d.]+", str(cell)) else str(cell).ljust(width)
                 for cell, width in zip(row, widths)]
        lines.append("  ".join(cells).rstrip())
    lines.append(rule)
    return lines


def component_rows(sums, keys):
    rows = []
    for key in keys:
        row = [key]
        for name in RUNS:
            values = sums[name].get(key, [0.0, 0.0, 0.0])
            row += [milliwatts(value) for value in values] + [milliwatts(sum(values))]
        rows.append(row)
    return rows


COMPONENT_HEADER = ["idle int", "idle sw", "idle leak", "idle total", "load int", "load sw", "load leak",
                    "load total"]


def main():
    parser = argparse.ArgumentParser(description="Idle and workload power by unit and cell class")
    parser.add_argument("design", type=Path, help="netlist (.v) that the activity was simulated on")
    parser.add_argument("--spef", type=Path, help="parasitics of the final database")
    parser.add_argument("--activity", type=Path, required=True,
                        help="output folder of scripts/idle_power.py on this netlist, with idle.vcd and workload.vcd")
    parser.add_argument("--source", required=True, help="what the netlist is, for the table's title")
    parser.add_argument("--command", default="make power-breakdown", help="command named in the table")
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "power" / "breakdown")
    parser.add_argument("--table", type=Path, help="reStructuredText table to write")
    args = parser.parse_args()

    design = args.design.absolute()
    activity = args.activity.absolute()
    spef = args.spef.absolute() if args.spef else None
    for path in [design, *(activity / f"{name}.vcd" for name in RUNS), activity / "netlist.v",
                 *([spef] if spef else [])]:
        if not path.is_file():
            raise CheckError(f"{path} is missing")
    if not filecmp.cmp(design, activity / "netlist.v", shallow=False):
        raise CheckError(f"the activity in {args.activity} was simulated on another netlist than {args.design}")
    out = args.out.absolute()
    out.mkdir(parents=True, exist_ok=True)

    netlist_file = activity / "netlist.v"
    directions = module_ports(cell_models(out) + [memory_blackboxes(out)])
    netlist = Netlist(netlist_file)
    netlist.port_of = {netlist.find(port): port for port in netlist.ports}
    drivers, loads = connections(netlist, directions)

    by_family = {}
    by_class = {}
    by_owner = {}
    by_register = {}
    standard = {}
    shares = None
    for name in RUNS:
        instances, standard[name], unannotated = power_run(netlist_file, spef, activity / f"{name}.vcd", name, out)
        missing = set(netlist.instances) - set(instances)
        if missing:
            raise CheckError(f"sta reports no power for {len(missing)} instances, for example {sorted(missing)[0]}")
        if shares is None:
            shares = attribute(instances, netlist, directions, drivers, loads)

        families = defaultdict(lambda: [0.0, 0.0, 0.0])
        classes = defaultdict(lambda: [0.0, 0.0, 0.0])
        owners = defaultdict(lambda: defaultdict(float))
        registers = defaultdict(lambda: defaultdict(float))
        for instance, row in instances.items():
            values = [row[component] for component in COMPONENTS]
            family = unit_of(instance) or family_of(instance)
            cell_class = class_of(instance, row["cell"], row["clock"])
            for index, value in enumerate(values):
                families[family][index] += value
                classes[cell_class][index] += value
            total = sum(values)
            for (unit, kind, register), share in shares[instance].items():
                owners[(unit, kind)][cell_class] += share * total
                registers[(unit, kind, register)][cell_class] += share * total
                if cell_class == "registers":
                    registers[(unit, kind, register)]["flops"] += 1
                    registers[(unit, kind, register)]["toggles"] += row["output_density"] * PERIOD_NS * 1e-9
        by_family[name] = families
        by_class[name] = classes
        by_owner[name] = owners
        by_register[name] = registers
        print(f"power_breakdown: {name}, {len(instances)} instances, {unannotated} pins without activity, "
              f"standard cells {standard[name] * 1e3:.3f} mW")

    # Register groups by window
    with open(out / "groups.json", "w") as stream:
        json.dump({name: {" | ".join(key): dict(value) for key, value in by_register[name].items()} for name in RUNS},
                  stream, indent=1)

    title = f"Power breakdown of {args.source}"
    lines = [title, "=" * len(title), ""]
    parasitics = f"with the parasitics ``{spef.name}``" if spef else "without parasitics"
    lines += paragraph(
        f"This file is generated by ``{args.command}`` (``scripts/power_breakdown.py``) and is not edited by hand. "
        "It takes the testbench's idle and workload activity from the idle power check on the netlist "
        f"``{args.design.name}`` {parasitics}, and the power of every instance from OpenSTA at the typical corner "
        "(1.20 V, 25 C). Figures are in mW: internal (int), switching (sw), leakage (leak) and their total, for the "
        "idle window (idle) and the full-load replay window (load).")
    ratio = standard["idle"] / standard["workload"]
    lines += paragraph(f"Standard cells take {standard['idle'] * 1e3:.3f} mW idle and "
                       f"{standard['workload'] * 1e3:.3f} mW at full load, {ratio:.1%} of it.")

    lines += ["By cell class", "-------------", ""]
    lines += rst_table(["class", *COMPONENT_HEADER], component_rows(by_class, CLASSES)) + [""]

    lines += ["By instance name", "----------------", ""]
    lines += paragraph(
        "Units are the RTL instances. The other rows are the flow's cell families by name: clock tree (``clkbuf``, "
        "``clkload``, ``delaybuf``, ``eco_clkbuf``), repair and hold buffers, and the unnamed logic of synthesis "
        "(``synthesis logic``), whose unit the flat netlist does not keep.")
    order = sorted(by_family["workload"], key=lambda key: -sum(by_family["idle"].get(key, [0.0]))
                   - 1e-3 * sum(by_family["workload"][key]))
    lines += rst_table(["name", *COMPONENT_HEADER], component_rows(by_family, order)) + [""]

    lines += ["By register group", "-----------------", ""]
    lines += paragraph(
        "Every cell is given to the registers, clock gates, memories and output ports that it drives, in equal "
        "shares: logic and buffers by their fanout, clock tree cells by the leaves below them. Clock ``free`` is the "
        "ungated ``clk`` tree and ``gated`` a clock gate's branch. The row ``no sink`` holds the cells whose outputs "
        "reach none of them. Idle figures by class, and the standard-cell totals of both windows, in mW.")

    def standard_total(values):
        return sum(values.get(cell_class, 0.0) for cell_class in STANDARD_CLASSES)

    keys = sorted(by_owner["workload"], key=lambda key: -standard_total(by_owner["idle"].get(key, {})))
    rows = []
    for key in keys:
        idle = by_owner["idle"].get(key, {})
        load = by_owner["workload"].get(key, {})
        rows.append([key[0], key[1], *(milliwatts(idle.get(cell_class, 0.0)) for cell_class in STANDARD_CLASSES),
                     milliwatts(standard_total(idle)), milliwatts(standard_total(load))])
    lines += rst_table(["unit", "clock", *STANDARD_CLASSES, "idle total", "load total"], rows) + [""]

    lines += ["Free-running registers", "----------------------", ""]
    lines += paragraph(
        "Registers on the ungated ``clk`` tree, by RTL register, with their own power, the share of the clock tree "
        "and of the logic before them, and the mean number of flops whose output toggles in a cycle. Power in mW.")
    free = [key for key in by_register["idle"] if key[1] == "free"]
    free.sort(key=lambda key: -standard_total(by_register["idle"][key]))
    rows = []
    for key in free:
        idle = by_register["idle"][key]
        load = by_register["workload"].get(key, {})
        rows.append([key[2], int(idle["flops"]), f"{idle['toggles']:.2f}", milliwatts(idle.get("registers", 0.0)),
                     milliwatts(idle.get("clock tree", 0.0)),
                     milliwatts(idle.get("logic", 0.0) + idle.get("repair buffers", 0.0)),
                     milliwatts(standard_total(idle)), f"{load.get('toggles', 0.0):.2f}",
                     milliwatts(standard_total(load))])
    header = ["register", "flops", "idle toggles", "idle flops", "idle tree", "idle logic", "idle total",
              "load toggles", "load total"]
    lines += rst_table(header, rows) + [""]

    text = "\n".join(lines) + "\n"
    (out / "breakdown.rst").write_text(text)
    if args.table:
        args.table.write_text(text)
    print(text)
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"power_breakdown: FAIL, {error}")
        sys.exit(1)
