#!/usr/bin/env python3
import argparse
import csv
import re
import sys
from pathlib import Path

# A top with the block's own port names, so that the block's constraints apply to it unchanged.


def main():
    parser = argparse.ArgumentParser(description="Top netlist that holds the block as one macro")
    parser.add_argument("pins", type=Path, help="pin order of the block (CSV)")
    parser.add_argument("output", type=Path)
    args = parser.parse_args()

    buses = {}
    with open(args.pins, newline="") as handle:
        for row in csv.DictReader(handle):
            match = re.fullmatch(r"(\w+)(?:\[(\d+)\])?", row["pin"])
            if match is None or row["direction"] not in ("input", "output"):
                sys.exit(f"model_top: cannot read pin row {row}")
            name, bit = match.group(1), match.group(2)
            direction, bits = buses.setdefault(name, (row["direction"], set()))
            if direction != row["direction"]:
                sys.exit(f"model_top: {name} has bits of both directions")
            bits.add(None if bit is None else int(bit))
    if not buses:
        sys.exit(f"model_top: no pins in {args.pins}")

    declarations = []
    for name, (direction, bits) in sorted(buses.items()):
        if bits == {None}:
            declarations.append(f"  {direction} {name};")
        elif None not in bits and bits == set(range(len(bits))):
            declarations.append(f"  {direction} [{len(bits) - 1}:0] {name};")
        else:
            sys.exit(f"model_top: {name} is neither a single pin nor a bus from bit 0")
    connections = ",\n".join(f"    .{name}({name})" for name in sorted(buses))
    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text(f"module tre_top ({', '.join(sorted(buses))});\n" + "\n".join(declarations)
                           + f"\n\n  tre u_block (\n{connections}\n  );\nendmodule\n")
    print(f"model_top: {len(buses)} ports in {args.output}")


if __name__ == "__main__":
    main()
