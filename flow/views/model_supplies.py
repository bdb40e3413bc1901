#!/usr/bin/env python3
import re
import sys

# write_timing_model lists VDD and VSS as signal inputs of the block. A top that reads them so can tie them to a
# constant or report them unconnected, so they are rewritten as supply pins at the library's own voltage.
SUPPLIES = {"VDD": "primary_power", "VSS": "primary_ground"}

path = sys.argv[1]
text = open(path).read()

voltage = re.search(r"^\s*nom_voltage\s*:\s*([\d.]+);", text, re.M)
if voltage is None:
    sys.exit(f"model_supplies: no nom_voltage in {path}")
text = text[:voltage.end()] + f"\n  voltage_map (VDD, {voltage.group(1)});\n  voltage_map (VSS, 0.0);" + text[voltage.end():]

for name, kind in SUPPLIES.items():
    pin = re.compile(rf'^(\s*)pin\("{name}"\) {{\n\s*direction : input;\n\s*capacitance : [\d.]+;\n\s*}}\n', re.M)
    text, count = pin.subn(lambda match: f'{match.group(1)}pg_pin("{name}") {{\n{match.group(1)}  pg_type : {kind};\n'
                           f'{match.group(1)}  voltage_name : {name};\n{match.group(1)}}}\n', text)
    if count != 1:
        sys.exit(f"model_supplies: expected one signal pin {name} in {path}, found {count}")

open(path, "w").write(text)
print(f"model_supplies: VDD and VSS are supply pins at {voltage.group(1)} V in {path}")
