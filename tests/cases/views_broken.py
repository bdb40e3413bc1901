#!/usr/bin/env python3
import re
import sys

# A timing model with spoiled arcs: the clock-to-output of rpl_data[63] 10% slower, and the setup and hold of
# smp_data[0] 100 ps longer. The model check must fail on both pins.
source, target = sys.argv[1:3]
text = open(source).read()


def spoil(text, pin, table, change):
    block = re.search(rf'^    pin\("{re.escape(pin)}"\) {{\n.*?^    }}\n', text, re.S | re.M)
    if block is None:
        sys.exit(f"views_broken: no pin {pin} in {source}")
    values = re.compile(rf"({table}\([^)]*\) {{\n(?:\s*index_1\([^)]*\);\n)?\s*values\(\")([^\"]*)(\"\);)")
    spoiled, count = values.subn(lambda match: match.group(1) + ",".join(
        f"{change(float(value)):.5f}" for value in match.group(2).split(",")) + match.group(3), block.group(0))
    if count == 0:
        sys.exit(f"views_broken: no {table} table on {pin} in {source}")
    return text[:block.start()] + spoiled + text[block.end():]


text = spoil(text, "rpl_data[63]", "cell_(?:rise|fall)", lambda value: value * 1.1)
text = spoil(text, "smp_data[0]", "(?:rise|fall)_constraint", lambda value: value + 0.1)
open(target, "w").write(text)
print(f"views_broken: {target}")
