#!/usr/bin/env python3
"""Prints the cells that the metal-only revision's synthesis may not use: every cell of the Liberty file but the
spare logic types of flow/spare_mix.tcl, the plain register sg13g2_dfrbp_1 and the tie cells. Registers are then
mapped as in the base and bound to spare scan flops by the layout stage."""
import argparse
import re
import sys

KEPT = {"sg13g2_dfrbp_1", "sg13g2_tiehi", "sg13g2_tielo"}


def spare_types(path):
    text = open(path).read()
    match = re.search(r"set ::tre_spare_logic_types \{([^}]*)\}", text)
    if not match:
        sys.exit(f"metal_dont_use: no ::tre_spare_logic_types list in {path}")
    names = match.group(1).split()
    if not names or any(not name.startswith("sg13g2_") for name in names):
        sys.exit(f"metal_dont_use: the spare type list in {path} is empty or malformed")
    return set(names)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--mix", required=True, help="flow/spare_mix.tcl")
    arguments = parser.parse_args()
    cells = set(re.findall(r'^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)', open(arguments.liberty).read(), re.M))
    allowed = spare_types(arguments.mix) | KEPT
    missing = sorted(allowed - cells)
    if missing:
        sys.exit(f"metal_dont_use: {' '.join(missing)} not in {arguments.liberty}")
    print(" ".join(sorted(cells - allowed)))


if __name__ == "__main__":
    main()
