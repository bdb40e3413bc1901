#!/usr/bin/env python3
import argparse
import collections
import math
import os
import random
import re
import sys
import zlib

SEQUENTIAL_GROUPS = re.compile(r"^\s*(ff|latch|statetable|clock_gating_integrated_cell)\b")
REGISTER_SUFFIX = re.compile(r"\$_[A-Za-z0-9_]+_$")
SCAN_FLOP = "sg13g2_sdfrbp_1"
PLAIN_FLOP = "sg13g2_dfrbp_1"
INVERTER = "sg13g2_inv_1"
HOLD_CELL = re.compile(r"^sg13g2_dlygate")
CLOCK_LEAF_LIMIT = 8
CLOCK_LEAF_TARGET = 6
CLOCK_LEAF_REACH = 300.0


class PatchError(Exception):
    pass


# LIBERTY FUNCTIONS

class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}                    # pin: truth table over self.inputs
        self.directions = {}
        self.sequential = False
        self.symmetric = []                  # groups of input indices that may be swapped


def parse_function(text, inputs):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[!'()*&+|^]|[01]", text)
    position = 0
    width = 1 << len(inputs)
    full = (1 << width) - 1
    columns = {}
    for index, pin in enumerate(inputs):
        columns[pin] = column(index, width)

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return full & ~primary()
        if token == "(":
            value = disjunction()
            if take() != ")":
                raise PatchError(f"unbalanced function {text}")
        elif token == "0":
            value = 0
        elif token == "1":
            value = full
        elif token in columns:
            value = columns[token]
        else:
            raise KeyError(token)
        while peek() == "'":
            take()
            value = full & ~value
        return value

    def conjunction():
        value = primary()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            value &= primary()
        return value

    def exclusive():
        value = conjunction()
        while peek() == "^":
            take()
            value ^= conjunction()
        return value

    def disjunction():
        value = exclusive()
        while peek() in ("+", "|"):
            take()
            value |= exclusive()
        return value

    value = disjunction()
    if position != len(tokens):
        raise PatchError(f"unparsed function {text}")
    return value


def read_liberty(path):
    cells = {}
    cell = None
    pin = None
    depth = 0
    cell_depth = pin_depth = None
    functions = {}
    with open(path) as stream:
        for line in stream:
            match = re.match(r'^\s*cell\s*\(\s*"?([^")]+)"?\s*\)', line)
            if match and cell is None:
                cell = Cell(match.group(1))
                cell_depth = depth
                functions = {}
            elif cell is not None:
                match = re.match(r'^\s*pin\s*\(\s*"?([^")]+)"?\s*\)', line)
                if match and pin is None:
                    pin = match.group(1)
                    pin_depth = depth
                elif pin is not None:
                    match = re.match(r'^\s*direction\s*:\s*"?(\w+)"?', line)
                    if match and depth == pin_depth + 1:
                        cell.directions[pin] = match.group(1)
                    match = re.match(r'^\s*function\s*:\s*"([^"]*)"', line)
                    if match and depth == pin_depth + 1:
                        functions[pin] = match.group(1)
                if SEQUENTIAL_GROUPS.match(line):
                    cell.sequential = True
            depth += line.count("{") - line.count("}")
            if pin is not None and depth <= pin_depth:
                pin = None
            if cell is not None and depth <= cell_depth:
                finish_cell(cell, functions)
                cells[cell.name] = cell
                cell = None
    return cells


def finish_cell(cell, functions):
    cell.inputs = [pin for pin, direction in cell.directions.items() if direction == "input"]
    outputs = [pin for pin, direction in cell.directions.items() if direction == "output"]
    if cell.sequential:
        return
    for pin in outputs:
        try:
            cell.outputs[pin] = parse_function(functions[pin], cell.inputs)
        except KeyError:
            cell.sequential = True
            cell.outputs = {}
            return
    # Two inputs are symmetric when swapping them leaves every output unchanged.
    width = 1 << len(cell.inputs)
    groups = []
    for index in range(len(cell.inputs)):
        for group in groups:
            if all(swap_invariant(table, width, group[0], index) for table in cell.outputs.values()):
                group.append(index)
                break
        else:
            groups.append([index])
    cell.symmetric = [group for group in groups if len(group) > 1]


def swap_invariant(table, width, first, second):
    for row in range(width):
        a = row >> first & 1
        b = row >> second & 1
        swapped = row & ~(1 << first) & ~(1 << second) | b << first | a << second
        if (table >> row & 1) != (table >> swapped & 1):
            return False
    return True


# NETLISTS
# Both netlists are held alike: instances with master and pin connections, and the ports.

class Netlist:
    def __init__(self):
        self.masters = {}                    # instance: master
        self.pins = {}                       # instance: {pin: net}
        self.location = {}                   # instance: (x, y), database only
        self.status = {}
        self.ports = {}                      # port: (direction, net)
        self.pin_directions = {}             # master: {pin: direction}, database only

    def drivers_and_loads(self, cells):
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for port, (direction, net) in self.ports.items():
            if not net:
                continue
            if direction == "INPUT":
                self.driver[net] = ("port", port)
            else:
                self.loads[net].append(("port", port))
        for inst, pins in self.pins.items():
            for pin, net in pins.items():
                if self.direction(cells, inst, pin) == "output":
                    self.driver[net] = (inst, pin)
                else:
                    self.loads[net].append((inst, pin))

    def direction(self, cells, inst, pin):
        master = self.masters[inst]
        if master in cells and pin in cells[master].directions:
            return cells[master].directions[pin]
        known = self.pin_directions.get(master, {})
        return {"OUTPUT": "output", "INOUT": "inout"}.get(known.get(pin), "input")


def strip_name(text):
    text = text.strip()
    if text.startswith("\\"):
        text = text[1:].strip()
    return re.sub(r"\s+\[", "[", text)


def split_concatenation(text):
    parts = []
    depth = 0
    start = 0
    for index, character in enumerate(text):
        if character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
        elif character == "," and depth == 0:
            parts.append(text[start:index])
            start = index + 1
    parts.append(text[start:])
    return [part for part in parts if part.strip()]


def read_verilog(path):
    netlist = Netlist()
    widths = {}
    aliases = {}
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
    statements = re.split(r";\s*\n", text)

    def bits(expression):
        expression = expression.strip()
        if expression.startswith("{"):
            result = []
            for part in split_concatenation(expression[1:expression.rindex("}")]):
                result.extend(bits(part))
            return result
        constant = re.match(r"^(\d+)'[bh]([0-9a-fA-FxXzZ]+)$", expression)
        if constant:
            width = int(constant.group(1))
            value = int(constant.group(2), 2 if "'b" in expression else 16)
            return [f"1'b{value >> index & 1}" for index in reversed(range(width))]
        name = strip_name(expression)
        if name in widths:
            high, low = widths[name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]

    for statement in statements:
        statement = statement.strip()
        declaration = re.match(r"^(input|output|wire|inout)\s+(\[(\d+):(\d+)\]\s+)?(.+)$", statement, re.S)
        if declaration:
            kind, _, high, low, names = declaration.groups()
            for name in re.split(r",\s*", names.strip()):
                name = strip_name(name)
                if high is not None:
                    widths[name] = (int(high), int(low))
                if kind in ("input", "output"):
                    for bit in bits(name):
                        netlist.ports[bit] = ("INPUT" if kind == "input" else "OUTPUT", bit)
            continue
        assignment = re.match(r"^assign\s+(.+?)\s*=\s*(.+)$", statement, re.S)
        if assignment:
            for left, right in zip(bits(assignment.group(1)), bits(assignment.group(2))):
                aliases[left] = right
            continue
        instance = re.match(r"^([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", statement, re.S)
        if not instance or instance.group(1) in ("module", "endmodule"):
            continue
        master, name, body = instance.groups()
        name = strip_name(name)
        netlist.masters[name] = master
        pins = {}
        for pin, expression in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", body, re.S):
            if not expression.strip():
                continue
            connected = bits(expression)
            if len(connected) == 1 and not expression.strip().startswith("{") and strip_name(expression) not in widths:
                pins[pin] = connected[0]
            else:
                for index, net in enumerate(connected):
                    pins[f"{pin}[{len(connected) - 1 - index}]"] = net
        netlist.pins[name] = pins

    # Ports tied through assignments keep the port name as their net.
    def resolve(net):
        seen = set()
        while net in aliases and net not in seen:
            seen.add(net)
            net = aliases[net]
        return net

    for inst, pins in netlist.pins.items():
        for pin in pins:
            pins[pin] = resolve(pins[pin])
    for port, (direction, net) in list(netlist.ports.items()):
        netlist.ports[port] = (direction, resolve(net))
    return netlist


def read_dump(path):
    netlist = Netlist()
    inst = None
    with open(path) as stream:
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "I":
                inst = fields[1]
                netlist.masters[inst] = fields[2]
                netlist.location[inst] = (float(fields[3]), float(fields[4]))
                netlist.status[inst] = fields[5]
                netlist.pins[inst] = {}
            elif fields[0] == "P":
                netlist.pins[inst][fields[1]] = fields[3]
                netlist.pin_directions.setdefault(netlist.masters[inst], {})[fields[1]] = fields[2]
            elif fields[0] == "B":
                netlist.ports[fields[1]] = (fields[2], fields[3])
    return netlist


# STRUCTURAL KEYS
# Each net gets a key that names its function structurally: registers, memories, clock gates and ports are leaves,
# buffers and delay cells are transparent, inverter pairs cancel, and symmetric inputs are sorted. Sizing, buffering
# and pin swaps by the flow's repair leave a key unchanged, so a key of the new netlist that the database also holds
# names logic that the database already has.

class Keys:
    def __init__(self):
        self.table = {}
        self.nodes = []

    def intern(self, node):
        if node not in self.table:
            self.table[node] = len(self.nodes)
            self.nodes.append(node)
        return self.table[node]

    def negate(self, key):
        node = self.nodes[key]
        if node[0] == "not":
            return node[1]
        if node[0] == "const":
            return self.intern(("const", 1 - node[1]))
        return self.intern(("not", key))


# The database escapes the brackets of hierarchical names.
def register_name(inst):
    return REGISTER_SUFFIX.sub("", inst.replace("\\", ""))


def database_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def is_cut(netlist, cells, inst):
    master = netlist.masters[inst]
    return master not in cells or cells[master].sequential


def net_keys(netlist, cells, keys, leaf_names):
    """Key of every driven net; also the representative gate of each key built here."""
    result = {}
    made_by = {}
    netlist.transparent = set()
    for net, (inst, pin) in netlist.driver.items():
        if inst == "port":
            result[net] = keys.intern(("port", pin))
    stack = list(netlist.driver)
    while stack:
        net = stack[-1]
        if net in result:
            stack.pop()
            continue
        inst, pin = netlist.driver[net]
        master = netlist.masters[inst]
        if is_cut(netlist, cells, inst):
            name = register_name(inst)
            name = leaf_names.get(name, name)
            if pin == "Q_N":
                result[net] = keys.negate(keys.intern(("leaf", name, "Q")))
            else:
                result[net] = keys.intern(("leaf", name, pin))
            made_by[result[net]] = (inst, pin)
            stack.pop()
            continue
        cell = cells[master]
        inputs = [netlist.pins[inst].get(name) for name in cell.inputs]
        pending = [other for other in inputs if other is not None and other not in result and other in netlist.driver]
        if pending:
            stack.extend(pending)
            continue
        stack.pop()
        children = []
        for other in inputs:
            if other is None or other not in netlist.driver:
                children.append(keys.intern(("open", other)))
            else:
                children.append(result[other])
        result[net] = gate_key(keys, cell, pin, children)
        if result[net] in children:
            netlist.transparent.add(net)
        if keys.nodes[result[net]][0] in ("gate", "not", "const") and result[net] not in made_by:
            made_by[result[net]] = (inst, pin)
    return result, made_by


def column(index, width):
    """Truth table of input number index over width rows."""
    period = 2 << index
    value = ((1 << (1 << index)) - 1) << (1 << index)
    while period < width:
        value |= value << period
        period *= 2
    return value & ((1 << width) - 1)


def gate_key(keys, cell, pin, children):
    table = cell.outputs[pin]
    count = len(cell.inputs)
    full = (1 << (1 << count)) - 1
    if table == 0 or table == full:
        return keys.intern(("const", int(table == full)))
    for index in range(count):
        single = column(index, 1 << count)
        if table == single:
            return children[index]
        if table == full & ~single:
            return keys.negate(children[index])
    ordered = list(children)
    for group in cell.symmetric:
        values = sorted(ordered[index] for index in group)
        for index, value in zip(group, values):
            ordered[index] = value
    return keys.intern(("gate", count, table, tuple(ordered)))


# SIMULATION
# Cones that differ in structure are compared on the same values at their leaves: exhaustively when the leaves are
# few, else on random patterns, which proves nothing and is reported as such.

def simulate(keys, roots, width, leaf_values, values=None):
    mask = (1 << width) - 1
    values = {} if values is None else values
    stack = list(roots)
    while stack:
        key = stack[-1]
        if key in values:
            stack.pop()
            continue
        node = keys.nodes[key]
        if node[0] == "not":
            if node[1] not in values:
                stack.append(node[1])
                continue
            values[key] = mask & ~values[node[1]]
        elif node[0] == "gate":
            children = node[3]
            missing = [child for child in children if child not in values]
            if missing:
                stack.extend(missing)
                continue
            values[key] = evaluate(node[2], [values[child] for child in children], mask)
        elif node[0] == "const":
            values[key] = mask if node[1] else 0
        else:
            values[key] = leaf_values(key)
        stack.pop()
    return values


def evaluate(table, inputs, mask):
    """Output of a truth table by Shannon expansion on its last input."""
    if not inputs:
        return mask if table & 1 else 0
    half = 1 << (len(inputs) - 1)
    low = table & ((1 << half) - 1)
    high = table >> half
    last = inputs[-1]
    rest = inputs[:-1]
    if low == high:
        return evaluate(low, rest, mask)
    return (last & evaluate(high, rest, mask)) | (~last & mask & evaluate(low, rest, mask))


def support(keys, roots, limit):
    leaves = set()
    seen = set()
    stack = list(roots)
    while stack and len(leaves) <= limit:
        key = stack.pop()
        if key in seen:
            continue
        seen.add(key)
        node = keys.nodes[key]
        if node[0] == "not":
            stack.append(node[1])
        elif node[0] == "gate":
            stack.extend(node[3])
        elif node[0] != "const":
            leaves.add(key)
    return leaves


class Signatures:
    """Random values at every leaf, the same for a leaf in both netlists, and the values they give each key."""

    def __init__(self, keys, patterns):
        self.keys = keys
        self.patterns = patterns
        self.values = {}

    def leaf(self, key):
        seed = zlib.crc32(repr(self.keys.nodes[key]).encode())
        return random.Random(seed).getrandbits(self.patterns)

    def of(self, key):
        if key not in self.values:
            simulate(self.keys, [key], self.patterns, self.leaf, self.values)
        return self.values[key]

    def same_function(self, first, second):
        """Whether two keys agree, and whether that is proved: exhaustively when the leaves are few."""
        if self.of(first) != self.of(second):
            return False, True
        leaves = sorted(support(self.keys, [first, second], 16))
        if len(leaves) > 16:
            return True, False
        width = 1 << len(leaves)
        columns = {leaf: column(index, width) for index, leaf in enumerate(leaves)}
        values = simulate(self.keys, [first, second], width, lambda key: columns[key])
        return values[first] == values[second], True


# PATCH

class Patch:
    def __init__(self, base, new, cells, prefix, leaf_registers, patterns):
        self.base = base
        self.new = new
        self.cells = cells
        self.prefix = prefix
        self.leaf_registers = leaf_registers
        self.keys = Keys()
        base.drivers_and_loads(cells)
        new.drivers_and_loads(cells)
        self.signatures = Signatures(self.keys, patterns)
        self.notes = []
        self.match_registers()
        for round in range(8):
            self.base_keys, self.base_made = net_keys(base, cells, self.keys, self.aliases)
            self.new_keys, self.new_made = net_keys(new, cells, self.keys, self.new_to_base)
            if not self.match_by_function():
                break
        for alias, name in list(self.aliases.items()):
            first = self.base.pins[self.base_registers[alias]]
            second = self.base.pins[self.base_registers[name]]
            if any(self.base_keys.get(first.get(pin)) != self.base_keys.get(second.get(pin)) for pin in ("CLK", "RESET_B")):
                raise PatchError(f"{alias} is merged into {name} by synthesis but has another clock or reset")
        self.nets_of_key = collections.defaultdict(list)
        for net, key in self.base_keys.items():
            self.nets_of_key[key].append(net)
        self.created = {}                    # new instance: master
        self.created_nets = []
        self.connections = []                # (instance, pin, net)
        self.disconnections = []             # (instance, pin)
        self.removed = []
        self.materialized = {}
        self.places = {}
        self.new_registers = []
        self.restructured = []
        self.ties = 0
        self.register_source = {}
        self.reuse_by_function = True
        self.function_reuses = []

    # REGISTERS
    # Registers are matched by name without the register type that synthesis appends. Synthesis merges registers of
    # equal next state and keeps one name for the cell and another for its output net, and a change can merge a
    # different set: a database register named by such a net is merged into the register that drives it. It stays
    # in the database as a copy and gets that register's next state.
    def match_registers(self):
        self.base_registers = {}
        for inst in self.base.masters:
            if is_cut(self.base, self.cells, inst):
                self.base_registers[register_name(inst)] = inst
        self.new_register_names = {}
        for inst in self.new.masters:
            if is_cut(self.new, self.cells, inst):
                self.new_register_names[register_name(inst)] = inst
        self.new_to_base = {}
        self.aliases = {}
        for name in self.new_register_names:
            if name in self.base_registers:
                self.new_to_base[name] = name
        for name, inst in sorted(self.new_register_names.items()):
            hinted = []
            for net in self.copies(self.new, self.new.pins[inst].get("Q")):
                other = register_name(net)
                if other != name and other in self.base_registers and other not in self.new_register_names:
                    hinted.append(other)
            for other in sorted(set(hinted)):
                if other in self.aliases or other in self.new_to_base.values():
                    continue
                if name not in self.new_to_base:
                    self.new_to_base[name] = other
                    self.notes.append(f"{name} of the new netlist is {other} of the database")
                else:
                    self.aliases[other] = self.new_to_base[name]

    # A database register that the new netlist lacks, and that no net names, is merged into the register of the
    # new netlist whose next state it computes, given the merges found so far; the search repeats until no more
    # are found. The clock and reset must be the same.
    def match_by_function(self):
        matched = set(self.new_to_base.values())
        gone = [name for name in self.base_registers if name not in matched and name not in self.aliases]
        if not gone:
            return False
        index = collections.defaultdict(list)
        for name, inst in self.new_register_names.items():
            pins = self.new.pins[inst]
            if "D" not in pins:
                continue
            signature = (self.signatures.of(self.new_keys[pins["D"]]), self.new_keys.get(pins.get("CLK")),
                         self.new_keys.get(pins.get("RESET_B")))
            index[signature].append(name)
        found = False
        for name in gone:
            pins = self.base.pins[self.base_registers[name]]
            if "D" not in pins or pins["D"] not in self.base_keys:
                continue
            signature = (self.signatures.of(self.base_keys[pins["D"]]), self.base_keys.get(pins.get("CLK")),
                         self.base_keys.get(pins.get("RESET_B")))
            candidates = index.get(signature, [])
            if not candidates:
                continue
            free = [other for other in candidates if other not in self.new_to_base]
            other = max(free or candidates, key=lambda other: len(os.path.commonprefix([other, name])))
            if other in self.new_to_base:
                self.aliases[name] = self.new_to_base[other]
            else:
                self.new_to_base[other] = name
                self.notes.append(f"{other} of the new netlist is {name} of the database")
            found = True
        return found

    # A cone that reads a register or port that the database lacks has changed, however rarely that input matters:
    # random patterns missed a register read at one address.
    def novel(self, key):
        if not hasattr(self, "novelty"):
            self.novelty = {}
            self.known_leaves = {key for key in self.base_keys.values() if self.keys.nodes[key][0] in ("leaf", "port")}
        stack = [key]
        while stack:
            current = stack[-1]
            if current in self.novelty:
                stack.pop()
                continue
            node = self.keys.nodes[current]
            children = [node[1]] if node[0] == "not" else list(node[3]) if node[0] == "gate" else []
            missing = [child for child in children if child not in self.novelty]
            if missing:
                stack.extend(missing)
                continue
            if node[0] in ("leaf", "port", "open"):
                self.novelty[current] = current not in self.known_leaves
            else:
                self.novelty[current] = any(self.novelty[child] for child in children)
            stack.pop()
        return self.novelty[key]

    def copies(self, netlist, net):
        """A net and the nets that buffers copy it to."""
        result = []
        stack = [net] if net else []
        while stack:
            net = stack.pop()
            result.append(net)
            for inst, pin in netlist.loads.get(net, []):
                if inst == "port" or is_cut(netlist, self.cells, inst):
                    continue
                cell = self.cells[netlist.masters[inst]]
                if len(cell.inputs) == 1 and len(cell.outputs) == 1:
                    output, table = next(iter(cell.outputs.items()))
                    if table == 0b10:
                        stack.append(netlist.pins[inst].get(output))
        return [net for net in result if net]

    def compare(self, ignore_ports):
        base_registers = self.base_registers
        matched = {}
        for name, inst in self.new_register_names.items():
            if name in self.new_to_base:
                matched.setdefault(self.new_to_base[name], inst)
        pairs = [(base_registers[base], inst) for base, inst in matched.items()]
        pairs += [(base_registers[alias], matched[name]) for alias, name in self.aliases.items()]
        added = sorted(name for name in self.new_register_names if name not in self.new_to_base)
        gone = sorted(name for name in base_registers if name not in matched and name not in self.aliases)
        for alias, name in sorted(self.aliases.items()):
            self.notes.append(f"{alias} is merged into {name} in the new netlist")
        changed = []
        for base_inst, new_inst in sorted(pairs):
            for pin, net in sorted(self.new.pins[new_inst].items()):
                if self.new.direction(self.cells, new_inst, pin) != "input":
                    continue
                new_key = self.new_keys.get(net, self.keys.intern(("open", None)))
                base_net = self.base.pins[base_inst].get(pin)
                base_key = self.base_keys.get(base_net, self.keys.intern(("open", None)))
                if new_key == base_key:
                    continue
                if self.novel(new_key):
                    changed.append((base_inst, pin, net))
                    continue
                equal, proved = self.signatures.same_function(new_key, base_key)
                if equal:
                    self.restructured.append((base_inst, pin, proved))
                    continue
                changed.append((base_inst, pin, net))
        for port, (direction, net) in sorted(self.new.ports.items()):
            if direction != "OUTPUT" or any(re.fullmatch(pattern, port) for pattern in ignore_ports):
                continue
            base_net = self.base.ports.get(port, (None, None))[1]
            new_key = self.new_keys.get(net)
            base_key = self.base_keys.get(base_net)
            if new_key is None or base_key is None:
                raise PatchError(f"output port {port} is undriven in one of the netlists")
            if new_key != base_key and not self.signatures.same_function(new_key, base_key)[0]:
                raise PatchError(f"output port {port} changes function, which this script does not patch")
        return added, gone, changed

    # Positions
    def position(self, inst):
        if inst in self.places:
            return self.places[inst]
        return self.base.location.get(inst)

    def net_driver_position(self, net):
        driver = self.base.driver.get(net)
        if driver is None or driver[0] == "port":
            return None
        return self.base.location[driver[0]]

    # The nearest of the database nets that carry a key, reached from its root through buffers only: hold delay
    # cells are avoided, because their delay was set for the loads they serve.
    def candidate_nets(self, key):
        result = []
        for net in self.nets_of_key.get(key, []):
            driver = self.base.driver.get(net)
            if driver and driver[0] != "port" and HOLD_CELL.match(self.base.masters[driver[0]]):
                continue
            result.append(net)
        return result or list(self.nets_of_key.get(key, []))

    def nearest_net(self, key, near):
        candidates = self.candidate_nets(key)
        if near is None:
            return min(candidates, key=lambda net: net in self.base.transparent)
        def distance(net):
            position = self.net_driver_position(net)
            if position is None:
                return 0.0
            return abs(position[0] - near[0]) + abs(position[1] - near[1])
        return min(candidates, key=distance)

    # A key is built from database nets where they exist and from the new netlist's gates where not.
    def materialize(self, key):
        if key in self.nets_of_key:
            return ("base", key)
        if key in self.materialized:
            return self.materialized[key]
        match = self.functional_match(key, False)
        if match is not None:
            self.materialized[key] = ("base", match)
            return self.materialized[key]
        match = self.functional_match(key, True)
        if match is not None:
            name = f"{self.prefix}_inverter_{len(self.created)}"
            net = f"{name}_Y"
            self.created[name] = INVERTER
            self.created_nets.append(net)
            self.connections.append((name, "Y", net))
            self.inputs_of[name] = [("A", ("base", match))]
            self.materialized[key] = ("net", net)
            return self.materialized[key]
        node = self.keys.nodes[key]
        if node[0] == "const":
            inst = f"{self.prefix}_tie_{self.ties}"
            self.ties += 1
            master = "sg13g2_tiehi" if node[1] else "sg13g2_tielo"
            pin = "L_HI" if node[1] else "L_LO"
            net = f"{inst}_net"
            self.created[inst] = master
            self.created_nets.append(net)
            self.connections.append((inst, pin, net))
            return ("net", net)
        made = self.new_made.get(key)
        if made is None:
            raise PatchError(f"no gate of the new netlist builds key {node}")
        inst, pin = made
        if is_cut(self.new, self.cells, inst):
            name = register_name(inst)
            if name not in self.new_to_base:
                target = self.register_instance(inst)
            else:
                target = self.base_registers[self.new_to_base[name]]
            net = self.base.pins.get(target, {}).get(pin)
            if net is None:
                net = f"{self.prefix}_net_{len(self.created_nets)}"
                self.created_nets.append(net)
                self.connections.append((target, pin, net))
            result = ("net", net)
            self.materialized[key] = result
            return result
        master = self.new.masters[inst]
        cell = self.cells[master]
        name = f"{self.prefix}_{inst.strip('_').replace('.', '_')}"
        net = f"{name}_{pin}"
        self.created[name] = master
        self.created_nets.append(net)
        self.connections.append((name, pin, net))
        result = ("net", net)
        self.materialized[key] = result
        self.inputs_of[name] = []
        for input_pin in cell.inputs:
            input_net = self.new.pins[inst].get(input_pin)
            input_key = self.new_keys.get(input_net)
            if input_key is None:
                raise PatchError(f"{inst}/{input_pin} of the new netlist is undriven")
            self.inputs_of[name].append((input_pin, self.materialize(input_key)))
        return result

    # A new gate whose function a database net already has, on the same leaves, is not built: the net is used.
    # Equal values on every leaf assignment prove it where the leaves are few; elsewhere equal random patterns and
    # equal leaves are taken as enough, and the equivalence check of sign-off decides.
    def functional_match(self, key, inverted):
        if not self.reuse_by_function or self.keys.nodes[key][0] not in ("gate", "not") or self.novel(key):
            return None
        if not hasattr(self, "by_signature"):
            self.by_signature = {}
            for base_key in sorted(self.nets_of_key):
                self.by_signature.setdefault(self.signatures.of(base_key), base_key)
        mask = (1 << self.signatures.patterns) - 1
        signature = self.signatures.of(key)
        match = self.by_signature.get(mask & ~signature if inverted else signature)
        if match is None:
            return None
        limit = 256
        leaves = support(self.keys, [key], limit)
        if len(leaves) > limit or leaves != support(self.keys, [match], limit):
            return None
        equal, proved = self.signatures.same_function(key, self.keys.negate(match) if inverted else match)
        if not equal:
            return None
        self.function_reuses.append(proved)
        return match

    def register_instance(self, new_inst):
        name = database_name(new_inst)
        if self.new.masters[new_inst] != PLAIN_FLOP:
            raise PatchError(f"new register {new_inst} is a {self.new.masters[new_inst]}, which has no scan twin here")
        if name not in self.created:
            self.created[name] = SCAN_FLOP
            self.new_registers.append(name)
            self.register_source[name] = new_inst
        return name

    def build(self, added, gone, changed):
        self.inputs_of = {}
        self.endpoint_pins = []              # (instance, pin, materialized)
        for name in added:
            source = self.new_register_names[name]
            inst = self.register_instance(source)
            for pin, net in sorted(self.new.pins[source].items()):
                if self.new.direction(self.cells, source, pin) != "input" or pin == "CLK":
                    continue
                self.endpoint_pins.append((inst, pin, self.materialize(self.new_keys[net])))
        for base_inst, pin, net in changed:
            self.endpoint_pins.append((base_inst, pin, self.materialize(self.new_keys[net])))
        for name in gone:
            inst = self.base_registers[name]
            self.removed.append(inst)
            output = self.base_keys.get(self.base.pins[inst].get("Q"))
            for other, master in self.base.masters.items():
                if master == SCAN_FLOP and output is not None and self.base_keys.get(self.base.pins[other].get("SCD")) == output:
                    self.disconnections.append((other, "SCD"))
                    self.connections.append((other, "SCD", self.base.pins[inst]["SCD"]))
                    self.notes.append(f"register {inst} removed: {other} takes its scan input")

    # PLACEMENT
    # New cells start at the mean of the pins they connect to, settled over a few sweeps; the legalizer then puts
    # them on free sites.
    def place(self):
        neighbours = collections.defaultdict(list)
        loads_of_net = collections.defaultdict(list)
        for inst, pin, target in self.endpoint_pins:
            if target[0] == "net":
                loads_of_net[target[1]].append(inst)
        for inst, inputs in self.inputs_of.items():
            for pin, target in inputs:
                if target[0] == "net":
                    loads_of_net[target[1]].append(inst)
        driver_of_net = {net: inst for inst, pin, net in self.connections}
        for net, loads in loads_of_net.items():
            driver = driver_of_net.get(net)
            for load in loads:
                if driver is not None:
                    neighbours[driver].append(load)
                    neighbours[load].append(driver)
        base_anchor = collections.defaultdict(list)
        for inst, inputs in self.inputs_of.items():
            for pin, target in inputs:
                if target[0] == "base":
                    base_anchor[inst].append(target[1])
        for inst, pin, target in self.endpoint_pins:
            if target[0] == "base":
                base_anchor[inst].append(target[1])

        movable = list(self.created)
        for inst in movable:
            self.places[inst] = None
        for sweep in range(30):
            for inst in movable:
                points = []
                for other in neighbours[inst]:
                    position = self.position(other)
                    if position is not None:
                        points.append(position)
                for key in base_anchor[inst]:
                    net = self.nearest_net(key, self.places[inst])
                    position = self.net_driver_position(net)
                    if position is not None:
                        points.append(position)
                if points:
                    self.places[inst] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
        for inst in movable:
            if self.places[inst] is None:
                raise PatchError(f"{inst} connects to nothing placed")

    # WIRING
    def wire(self):
        for inst, inputs in self.inputs_of.items():
            for pin, target in inputs:
                self.connections.append((inst, pin, self.net_of(target, self.places[inst])))
        for inst, pin, target in self.endpoint_pins:
            if inst not in self.created:
                self.disconnections.append((inst, pin))
            self.connections.append((inst, pin, self.net_of(target, self.position(inst))))
        for inst in self.new_registers:
            self.wire_register(inst)

    def net_of(self, target, near):
        if target[0] == "net":
            return target[1]
        return self.nearest_net(target[1], near)

    # New registers join the nearest clock leaf of their own clock that has room, and the scan chain beside it.
    def wire_register(self, inst):
        near = self.places[inst]
        clock_key = self.new_keys[self.new.pins[self.register_source[inst]]["CLK"]]
        leaves = collections.defaultdict(list)
        for other, master in self.base.masters.items():
            if master != SCAN_FLOP:
                continue
            net = self.base.pins[other].get("CLK")
            if self.base_keys.get(net) == clock_key:
                leaves[net].append(other)
        if self.leaf_registers:
            patterns = [re.compile(glob.replace(".", r"\.").replace("*", ".*").replace("[", r"\[").replace("]", r"\]"))
                        for glob in self.leaf_registers.split()]
            leaves = {net: sinks for net, sinks in leaves.items()
                      if all(any(pattern.fullmatch(sink) for pattern in patterns) for sink in sinks)}
        def sinks_after(net, count):
            return len(self.base.loads[net]) + self.leaf_added.get(net, 0) + count

        def centre(net):
            points = [self.base.location[sink] for sink in leaves[net]]
            return (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))

        # The new registers of one clock share a leaf where one has room for them all.
        waiting = sum(1 for other in self.new_registers[self.new_registers.index(inst):]
                      if self.new_keys[self.new.pins[self.register_source[other]]["CLK"]] == clock_key)
        leaf = self.leaf_of_clock.get(clock_key)
        # A leaf that stays within the tree's own fanout of 6 is taken where one is near, else one within the kit's
        # limit of 8.
        if leaf is None or sinks_after(leaf, 1) > CLOCK_LEAF_LIMIT:
            leaf = None
            for limit, count in ((CLOCK_LEAF_TARGET, waiting), (CLOCK_LEAF_LIMIT, waiting), (CLOCK_LEAF_LIMIT, 1)):
                room = [net for net in leaves if sinks_after(net, count) <= limit]
                if not room:
                    continue
                nearest = min(room, key=lambda net: math.dist(centre(net), near))
                if limit == CLOCK_LEAF_LIMIT or math.dist(centre(nearest), near) <= CLOCK_LEAF_REACH:
                    leaf = nearest
                    break
            if leaf is None:
                raise PatchError(f"no clock leaf of {self.keys.nodes[clock_key]} has room for {inst}")
            self.leaf_of_clock[clock_key] = leaf
        self.leaf_added[leaf] = self.leaf_added.get(leaf, 0) + 1
        self.connections.append((inst, "CLK", leaf))
        self.places[inst] = tuple((a + b) / 2 for a, b in zip(near, centre(leaf)))
        self.notes.append(f"register {inst}: clock leaf {leaf} ({len(self.base.loads[leaf])} sinks before)")

        enable = self.nearest_net(self.base_keys[self.scan_enable], self.places[inst])
        self.connections.append((inst, "SCE", enable))

        # Spliced in ahead of the nearest chain register on the same leaf, else the nearest of the clock domain.
        on_leaf = [sink for sink in leaves[leaf] if sink not in self.scan_taken]
        pool = on_leaf or [sink for sinks in leaves.values() for sink in sinks if sink not in self.scan_taken]
        successor = min(pool, key=lambda sink: math.dist(self.base.location[sink], self.places[inst]))
        scan_net = self.scan_input.get(successor, self.base.pins[successor]["SCD"])
        self.connections.append((inst, "SCD", scan_net))
        output = self.register_output(inst)
        self.disconnections.append((successor, "SCD"))
        self.connections.append((successor, "SCD", output))
        self.scan_input[successor] = output
        self.scan_taken.add(successor)
        self.notes.append(f"register {inst}: scan input from {scan_net}, drives the scan input of {successor}")

    def register_output(self, inst):
        for existing, pin, net in self.connections:
            if existing == inst and pin == "Q":
                return net
        net = f"{self.prefix}_net_{len(self.created_nets)}"
        self.created_nets.append(net)
        self.connections.append((inst, "Q", net))
        return net

    # SWEEP
    # Cells whose outputs are left without a load after the rewiring are removed, back through their inputs;
    # antenna diodes on a removed net go with it.
    def sweep(self):
        detached = set(self.disconnections)
        gained = collections.Counter(net for inst, pin, net in self.connections)
        removed = set(self.removed)
        queue = []
        for inst, pin in self.disconnections:
            queue.append(self.base.pins[inst].get(pin))
        for inst in self.removed:
            for pin, net in self.base.pins[inst].items():
                queue.append(net)
        dead_nets = set()
        while queue:
            net = queue.pop()
            if net is None or net in dead_nets or net not in self.base.driver:
                continue
            loads = [load for load in self.base.loads[net]
                     if load not in detached and load[0] not in removed and not self.is_diode(load[0])]
            if loads or gained[net]:
                continue
            inst, pin = self.base.driver[net]
            if inst == "port" or is_cut(self.base, self.cells, inst):
                continue
            outputs = [other for name, other in self.base.pins[inst].items()
                       if self.base.direction(self.cells, inst, name) == "output"]
            if any(other not in dead_nets and other != net for other in outputs):
                continue
            dead_nets.add(net)
            removed.add(inst)
            for load in self.base.loads[net]:
                if self.is_diode(load[0]):
                    removed.add(load[0])
            for name, other in self.base.pins[inst].items():
                if self.base.direction(self.cells, inst, name) == "input":
                    queue.append(other)
        self.removed = sorted(removed)

    def is_diode(self, inst):
        if inst == "port":
            return False
        master = self.cells.get(self.base.masters[inst])
        return master is not None and not master.outputs and not master.sequential

    def write(self, path):
        with open(path, "w") as stream:
            for inst, pin in self.disconnections:
                stream.write(f"disconnect\t{inst}\t{pin}\n")
            for inst in self.removed:
                stream.write(f"remove\t{inst}\n")
            for net in self.created_nets:
                stream.write(f"net\t{net}\n")
            for inst, master in self.created.items():
                x, y = self.places[inst]
                stream.write(f"cell\t{inst}\t{master}\t{x:.3f}\t{y:.3f}\n")
            for inst, pin, net in self.connections:
                stream.write(f"connect\t{inst}\t{pin}\t{net}\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--database", required=True, help="connection dump of the routed database")
    parser.add_argument("--netlist", required=True, help="netlist of the changed RTL")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--prefix", required=True, help="name prefix of new cells and nets")
    parser.add_argument("--leaf-registers", default="", help="new registers join a clock leaf that drives only these (glob patterns, space-separated)")
    parser.add_argument("--patterns", type=int, default=4096)
    parser.add_argument("--structural", action="store_true", help="reuse database nets by structure only")
    parser.add_argument("--plan", required=True)
    arguments = parser.parse_args()

    cells = read_liberty(arguments.liberty)
    base = read_dump(arguments.database)
    new = read_verilog(arguments.netlist)
    new.pin_directions = base.pin_directions
    patch = Patch(base, new, cells, arguments.prefix, arguments.leaf_registers, arguments.patterns)
    patch.leaf_added = {}
    patch.reuse_by_function = not arguments.structural
    patch.leaf_of_clock = {}
    patch.scan_taken = set()
    patch.scan_input = {}
    patch.scan_enable = base.ports["scan_en"][1]

    added, gone, changed = patch.compare([r"scan_out\[\d+\]"])
    for inst, pin, proved in patch.restructured:
        how = "exhaustively" if proved else f"on {arguments.patterns} random patterns"
        print(f"cones: {inst}/{pin} differs in structure only, equal {how}; left as it is")
    print(f"cones: {len(changed)} register inputs change, {len(added)} registers new, {len(gone)} removed")
    for inst, pin, net in changed:
        print(f"cones: changed {inst}/{pin}")
    for name in added:
        print(f"cones: new register {patch.new_register_names[name]}")
    if not changed and not added and not gone:
        raise PatchError("the new netlist matches the database: nothing to patch")

    patch.build(added, gone, changed)
    patch.place()
    patch.wire()
    patch.sweep()
    for note in patch.notes:
        print(f"cones: {note}")
    reused = len({target[1] for inputs in patch.inputs_of.values() for pin, target in inputs if target[0] == "base"})
    proved = sum(patch.function_reuses)
    print(f"cones: {len(patch.function_reuses)} gates found in the database by function ({proved} proved, "
          f"{len(patch.function_reuses) - proved} on random patterns)")
    print(f"cones: {len(patch.created)} cells to add ({len(patch.new_registers)} registers, {patch.ties} ties), "
          f"{len(patch.removed)} to remove, {reused} database nets reused")
    patch.write(arguments.plan)


if __name__ == "__main__":
    try:
        main()
    except PatchError as error:
        print(f"cones: ERROR {error}", file=sys.stderr)
        sys.exit(1)
