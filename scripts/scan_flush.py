#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import signal
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CHAINS = 9
CHAIN_CLOCKS = ["clk"] * 8 + ["reg_clk"]
SHIFT_PERIOD_NS = 40
SCAN_FLOP = re.compile(r"^sg13g2_sdf")
CLOCK_GATE = "sg13g2_slgcp_1"
PASS_THROUGH = {
    re.compile(r"^sg13g2_(buf|dlygate)\w*$"): ("A", "X", 0),
    re.compile(r"^sg13g2_inv_\d+$"): ("A", "Y", 1),
}
MEMORIES = ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist"]
BUILD_SECONDS = 1800
RUN_SECONDS = 900


class CheckError(Exception):
    pass


def run(command, log, seconds, cwd=None, environment=None):
    tool = command[0]
    if shutil.which(tool) is None:
        raise CheckError(f"{tool} is not on PATH")
    variables = dict(os.environ, **(environment or {}))

    # The tool runs in a session of its own, so that a time-out also ends the compilers that it started.
    with open(log, "w") as stream:
        process = subprocess.Popen(command, stdout=stream, stderr=subprocess.STDOUT, cwd=cwd, env=variables,
                                   start_new_session=True)
        try:
            status = process.wait(timeout=seconds)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise CheckError(f"{tool} did not finish within {seconds} s, see {log}")
    if status != 0:
        tail = Path(log).read_text(errors="replace").splitlines()[-15:]
        raise CheckError(f"{tool} stopped with status {status}, see {log}\n    " + "\n    ".join(tail))


def kit_file(*parts):
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        raise CheckError("PDK_ROOT is not set")
    path = Path(pdk, "ihp-sg13g2", "libs.ref", *parts)
    if not path.is_file():
        raise CheckError(f"{path} is missing")
    return path


# NETLIST AND CELL MODELS

# The flow may rewrite its results during a check, so every tool here reads one copy of the netlist.
def netlist_of(design, out):
    netlist = out / "netlist.v"
    if design.suffix == ".v":
        shutil.copyfile(design, netlist)
        return netlist
    if design.suffix != ".odb":
        raise CheckError(f"{design} is neither a Verilog netlist nor an OpenROAD database")
    script = out / "write_netlist.tcl"
    script.write_text(f"read_db {{{design}}}\nwrite_verilog {{{netlist}}}\n")
    run(["openroad", "-exit", "-no_init", "-threads", "4", str(script)], out / "write_netlist.log", 600)
    if not netlist.is_file():
        raise CheckError(f"openroad wrote no netlist from {design}")
    return netlist


def cell_models(out, corner="typ_1p20V_25C"):
    """Cells from the kit's Liberty functions, with the clock gate's own model."""
    cells = kit_file("sg13g2_stdcell", "lib", f"sg13g2_stdcell_{corner}.lib")
    models = out / "cells.v"
    script = out / "cells.ys"
    script.write_text(f"read_liberty -ignore_miss_func {cells}\ndelete {CLOCK_GATE}\nwrite_verilog -noattr {models}\n")
    run(["yosys", "-q", "-s", str(script)], out / "cells.log", 300)
    clock_gate = ROOT / "tb" / "cells" / f"{CLOCK_GATE}.sv"
    if not clock_gate.is_file():
        raise CheckError(f"{clock_gate} is missing")
    return [models, clock_gate]


def memory_blackboxes(out, corner="typ_1p20V_25C"):
    memories = [kit_file("sg13g2_sram", "lib", f"{name}_{corner}.lib") for name in MEMORIES]
    blackboxes = out / "memories.v"
    script = out / "memories.ys"
    script.write_text(f"read_liberty -lib {' '.join(str(memory) for memory in memories)}\n"
                      f"write_verilog -noattr -blackboxes {blackboxes}\n")
    run(["yosys", "-q", "-s", str(script)], out / "memories.log", 300)
    return blackboxes


def module_ports(files):
    ports = {}
    declaration = re.compile(r"\b(input|output|inout)\s+(?:wire\s+|logic\s+|reg\s+)?(?:\[[^\]]*\]\s*)?(\w+)")
    for path in files:
        text = Path(path).read_text()
        for name, header, body in re.findall(r"^\s*module\s+(\w+)\s*(\(.*?\))?\s*;(.*?)^\s*endmodule", text,
                                             re.S | re.M):
            directions = {}
            for direction, port in declaration.findall(header + body):
                directions[port] = direction
            ports[name] = directions
    return ports


# NETLIST READING

class Netlist:
    def __init__(self, path):
        text = re.sub(r"\(\*.*?\*\)", " ", Path(path).read_text(), flags=re.S)
        self.parent = {}
        self.instances = {}
        self.loads = {}
        self.ports = set()
        module = re.search(r"^module\s+tre\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
        if module is None:
            raise CheckError(f"{path} holds no module tre")
        body = module.group(2)
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            words = statement.split(None, 1)
            if words[0] in ("input", "output", "inout"):
                self.ports.update(self.declared(words[1]))
                continue
            if words[0] == "wire":
                continue
            if words[0] == "assign":
                match = re.fullmatch(r"assign\s+(.+?)\s*=\s*(.+)", statement, re.S)
                if match is None:
                    raise CheckError(f"unparsed line in {path}: {statement[:120]}")
                self.join(self.net(match.group(1)), self.net(match.group(2)))
                continue
            match = re.fullmatch(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)", statement, re.S)
            if match is None:
                raise CheckError(f"unparsed line in {path}: {statement[:120]}")
            master, name, connections = match.groups()
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)", connections):
                if net.strip():
                    pins[pin] = self.net(net)
            self.instances[name.lstrip("\\")] = (master, pins)

    @staticmethod
    def net(text):
        text = text.strip()
        return text[1:] if text.startswith("\\") else text

    @staticmethod
    def declared(text):
        match = re.fullmatch(r"\s*(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*", text)
        if match is None:
            raise CheckError(f"unparsed port declaration: {text}")
        high, low, name = match.groups()
        if high is None:
            return [name]
        return [f"{name}[{bit}]" for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1)]

    def find(self, net):
        while self.parent.get(net, net) != net:
            net = self.parent[net]
        return net

    def join(self, first, second):
        first = self.find(first)
        second = self.find(second)
        if first != second:
            self.parent[first] = second

    def index(self, directions):
        self.drivers = {}
        self.loads = {}
        self.port_of = {self.find(port): port for port in self.ports}
        unknown = sorted({master for master, _ in self.instances.values() if master not in directions})
        if unknown:
            raise CheckError("no model for cells " + ", ".join(unknown))
        for name, (master, pins) in self.instances.items():
            for pin, net in pins.items():
                net = self.find(net)
                direction = directions[master].get(pin)
                if direction is None:
                    raise CheckError(f"{master} has no pin {pin} (instance {name})")
                if direction == "input":
                    self.loads.setdefault(net, []).append((name, pin))
                else:
                    self.drivers.setdefault(net, []).append((name, pin))


# CHAIN TRACE

def pass_through(master):
    for pattern, pins in PASS_THROUGH.items():
        if pattern.match(master):
            return pins
    return None


def successors(netlist, net, parity, port_nets):
    found = []
    pending = [(netlist.find(net), parity)]
    seen = set()
    while pending:
        net, parity = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in port_nets:
            found.append(("port", port_nets[net], parity))
        for name, pin in netlist.loads.get(net, []):
            master, pins = netlist.instances[name]
            if SCAN_FLOP.match(master) and pin == "SCD":
                found.append(("flop", name, parity))
                continue
            through = pass_through(master)
            if through and pin == through[0] and through[1] in pins:
                pending.append((netlist.find(pins[through[1]]), parity ^ through[2]))
    return found


def clock_source(netlist, flop):
    net = netlist.find(netlist.instances[flop][1].get("CLK", ""))
    for _ in range(64):
        if net in netlist.port_of:
            return netlist.port_of[net]
        drivers = netlist.drivers.get(net, [])
        if len(drivers) != 1:
            return "none"
        master, pins = netlist.instances[drivers[0][0]]
        if master == CLOCK_GATE:
            net = netlist.find(pins.get("CLK", ""))
            continue
        through = pass_through(master)
        if through is None or through[0] not in pins:
            return f"a {master}"
        net = netlist.find(pins[through[0]])
    return "none"


def trace_chains(netlist):
    port_nets = {}
    for chain in range(CHAINS):
        port_nets.setdefault(netlist.find(f"scan_out[{chain}]"), chain)
    chains = []
    for chain in range(CHAINS):
        flops = []
        fault = None
        parity = 0
        net = f"scan_in[{chain}]"
        visited = set()
        while True:
            found = successors(netlist, net, parity, port_nets)
            if len(found) != 1:
                where = flops[-1] if flops else f"scan_in[{chain}]"
                if not found:
                    fault = f"the chain stops after {where}"
                else:
                    fault = f"the chain forks after {where} into {len(found)} branches"
                break
            kind, target, parity = found[0]
            if kind == "port":
                if target != chain:
                    fault = f"the chain reaches scan_out[{target}]"
                break
            if target in visited:
                fault = f"the chain loops back to {target}"
                break
            visited.add(target)
            flops.append(target)
            _, pins = netlist.instances[target]
            net = pins.get("Q", "")
            if "Q" not in pins:
                fault = f"{target} has no Q net"
                break
        if fault is None and not flops:
            fault = "the chain holds no flop"
        clocks = sorted({clock_source(netlist, flop) for flop in flops})
        if fault is None and clocks != [CHAIN_CLOCKS[chain]]:
            fault = "the chain is clocked from " + ", ".join(clocks)
        chains.append({"flops": flops, "parity": parity, "clocks": clocks, "fault": fault})
    return chains


# STIMULUS

def lfsr_bits(seed, count):
    state = seed & 0xFFFF or 1
    bits = []
    for _ in range(count):
        bit = ((state >> 15) ^ (state >> 13) ^ (state >> 12) ^ (state >> 10)) & 1
        state = ((state << 1) | bit) & 0xFFFF
        bits.append(bit)
    return bits


def pattern_head():
    bits = [index % 2 for index in range(32)]
    bits += [(index // 2) % 2 for index in range(32)]
    for gap in range(1, 9):
        bits += [1] + [0] * gap
    for gap in range(1, 9):
        bits += [0] + [1] * gap
    return bits


def stimulus_of(chain, cycles):
    head = pattern_head()
    return head + lfsr_bits(0xACE1 + 977 * chain, cycles - len(head))


# SIMULATION

def simulate(netlist_file, models, stimulus, out):
    cycles = len(stimulus[0])
    stimulus_file = out / "stimulus.hex"
    with open(stimulus_file, "w") as stream:
        for cycle in range(cycles):
            word = sum(stimulus[chain][cycle] << chain for chain in range(CHAINS))
            stream.write(f"{word:03x}\n")

    harness = ROOT / "tests" / "scan" / "scan_flush_tb.sv"
    if not harness.is_file():
        raise CheckError(f"{harness} is missing")
    build = out / "obj"
    shutil.rmtree(build, ignore_errors=True)
    run(["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "--timescale", "1ns/1ps",
         "--top-module", "scan_flush_tb", "-O1", "--build-jobs", "4", "--verilate-jobs", "4", "-CFLAGS", "-O1",
         "--Mdir", str(build), "-o", "scan_flush", *map(str, models), str(netlist_file), str(harness)],
        out / "build.log", BUILD_SECONDS)

    response_file = out / "response.hex"
    if response_file.exists():
        response_file.unlink()
    log = out / "run.log"
    run([str(build / "scan_flush"), f"+stimulus={stimulus_file}", f"+response={response_file}", f"+cycles={cycles}",
         "+verilator+rand+reset+2", "+verilator+seed+7"], log, RUN_SECONDS)
    if f"SCAN DONE {cycles}" not in Path(log).read_text():
        raise CheckError(f"the shift run did not finish, see {log}")

    words = []
    for number, line in enumerate(response_file.read_text().splitlines(), 1):
        if not re.fullmatch(r"[0-9a-f]{3}", line):
            raise CheckError(f"unparsed line {number} of {response_file}: {line!r}")
        words.append(int(line, 16))
    if len(words) != cycles:
        raise CheckError(f"{response_file} holds {len(words)} of {cycles} samples")
    return [[(word >> chain) & 1 for word in words] for chain in range(CHAINS)]


def arrival(sent, received, head):
    """The delay after which the whole stimulus returns unchanged, else None."""
    cycles = len(sent)
    for delay in range(0, cycles - head + 1):
        if received[delay:] == sent[:cycles - delay]:
            return delay
    return None


def first_difference(sent, received, delay):
    for index in range(len(sent) - delay):
        if received[delay + index] != sent[index]:
            return index
    return None


# REPORT

def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation of every chain of a netlist")
    parser.add_argument("design", type=Path, help="scan-stitched netlist (.v) or database (.odb)")
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "checks" / "scan_flush")
    args = parser.parse_args()

    design = args.design.absolute()
    if not design.is_file():
        raise CheckError(f"{args.design} is missing")
    out = args.out.absolute()
    out.mkdir(parents=True, exist_ok=True)
    print(f"scan_flush: {args.design}")

    netlist_file = netlist_of(design, out)
    models = cell_models(out) + [memory_blackboxes(out)]
    netlist = Netlist(netlist_file)
    netlist.index(module_ports(models))
    chains = trace_chains(netlist)

    scan_flops = {name for name, (master, _) in netlist.instances.items() if SCAN_FLOP.match(master)}
    plain_flops = sorted(name for name, (master, _) in netlist.instances.items()
                         if re.match(r"^sg13g2_(df|dl[hl])", master))
    on_chains = set()
    for chain in chains:
        on_chains.update(chain["flops"])

    head = len(pattern_head())
    cycles = len(scan_flops) + head + 16
    stimulus = [stimulus_of(chain, cycles) for chain in range(CHAINS)]
    print(f"scan_flush: shifting {cycles} cycles of {SHIFT_PERIOD_NS} ns into {CHAINS} chains "
          f"(alternating, paired, walking one, walking zero, then a random sequence for each chain)")
    responses = simulate(netlist_file, models, stimulus, out)

    misses = []
    print()
    print(f"{'chain':>5}  {'clock':<8} {'traced flops':>12} {'shift delay':>11}  {'trace':<36} shift")
    for index, chain in enumerate(chains):
        traced = len(chain["flops"])
        delay = arrival(stimulus[index], responses[index], head)
        trace = chain["fault"] or ("the chain inverts its data" if chain["parity"] else "pass")
        if delay is None:
            inverted = [1 - bit for bit in stimulus[index]]
            if arrival(inverted, responses[index], head) is not None:
                shift = "the pattern arrives inverted"
            else:
                position = first_difference(stimulus[index], responses[index], traced)
                shift = f"the pattern is lost, bit {position} differs at {traced} cycles"
        elif delay != traced:
            shift = f"the pattern arrives after {delay} cycles"
        else:
            shift = "pass"
        if trace != "pass" or shift != "pass":
            misses.append(index)
        shown = "-" if delay is None else str(delay)
        print(f"{index:>5}  {','.join(chain['clocks']) or '-':<8} {traced:>12} {shown:>11}  {trace:<36} {shift}")

    off_chain = sorted(scan_flops - on_chains)
    print()
    print(f"scan_flush: {len(scan_flops)} scan flops, {len(on_chains)} on chains, {len(off_chain)} off chains, "
          f"{len(plain_flops)} registers without scan")
    for name in off_chain[:10]:
        print(f"    off chain: {name}")
    for name in plain_flops[:10]:
        print(f"    without scan: {name}")

    if misses or off_chain or plain_flops:
        parts = []
        if misses:
            parts.append("chains " + ", ".join(map(str, misses)) + " miss")
        if off_chain:
            parts.append(f"{len(off_chain)} scan flops are on no chain")
        if plain_flops:
            parts.append(f"{len(plain_flops)} registers have no scan")
        print("scan_flush: FAIL, " + "; ".join(parts))
        return 1
    print(f"scan_flush: PASS, {CHAINS} chains shift {len(on_chains)} flops intact")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"scan_flush: FAIL, {error}")
        sys.exit(1)
