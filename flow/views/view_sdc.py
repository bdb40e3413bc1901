#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
COMMON = ROOT / "constraints" / "tre_common.sdc"


def section(text, heading):
    match = re.search(rf"^# {heading}\n.*?(?=^# [A-Z][A-Z -]+\n)", text, re.S | re.M)
    if match is None:
        sys.exit(f"view_sdc: no section '# {heading}' in {COMMON}")
    return match


def edit(text, pattern, replacement, expected, what):
    text, count = re.subn(pattern, replacement, text, flags=re.M)
    if count != expected:
        sys.exit(f"view_sdc: expected {expected} {what} in {COMMON}, found {count}")
    return text


def main():
    parser = argparse.ArgumentParser(description="Constraints of one mode for the hand-off views and their check, "
                                                 "written from the committed constraints")
    parser.add_argument("mode", choices=["func", "shift"])
    parser.add_argument("output", type=Path)
    parser.add_argument("--no-driver", action="store_true", help="leave out set_driving_cell")
    parser.add_argument("--no-load", action="store_true", help="leave out set_load")
    parser.add_argument("--ideal-reference", action="store_true",
                        help="count port delays from the clock ports instead of the mean clock arrival")
    parser.add_argument("--ports-only", action="store_true",
                        help="leave out the memory limits and the derates, for a top that holds the block as a model")
    parser.add_argument("--derates-only", action="store_true", help="write only the derates")
    args = parser.parse_args()

    text = COMMON.read_text()

    if args.derates_only:
        text = section(text, "ON-CHIP VARIATION").group(0)
    else:
        text = f"set ::tre_mode {args.mode}\n\n" + text

    # write_timing_model counts a port's driving cell into every arc, and the top adds its own driver again.
    if args.no_driver:
        text = edit(text, r"^set_driving_cell .*\n", "", 1, "set_driving_cell")

    # The model's output tables count the top's load on top of any load that the session sets.
    if args.no_load:
        text = edit(text, r"^ *set_load .*\n", "", 2, "set_load lines")

    if args.ideal_reference:
        text = edit(text, r"\[at_mean_arrival (clk|reg_clk)\]", r"[list -clock \1]", 2, "at_mean_arrival references")

    # A model carries no derates, so the check times the flat block without them too, and once more with them.
    if args.ports_only:
        for heading in ("MEMORY OUTPUTS", "ON-CHIP VARIATION"):
            match = section(text, heading)
            text = text[:match.start()] + text[match.end():]

    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text(text)
    print(f"view_sdc: {args.output}")


if __name__ == "__main__":
    main()
