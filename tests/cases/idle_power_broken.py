#!/usr/bin/env python3
import re
import sys

# A netlist whose clock gates all have their test enable tied high, so no gated clock ever stops.
source, target = sys.argv[1:3]
text = open(source).read()
gate = re.compile(r"(sg13g2_slgcp_1\s+\S+\s*\([^;]*?\.SCE\()([^()]*?)(\))", re.S)
text, count = gate.subn(lambda match: match.group(1) + "1'b1" + match.group(3), text)
if count == 0:
    sys.exit(f"{source} holds no sg13g2_slgcp_1 with a test enable")
open(target, "w").write(text)
print(f"{count} clock gates held open in {target}")
