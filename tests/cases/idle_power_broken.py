#!/usr/bin/env python3
import re
import sys

# A netlist with 2,000 ungated registers that toggle in every cycle, as a block left clocked between turnarounds
# would. Holding the clock gates open instead breaks the function, because the gated output registers then load
# while the lanes are idle.
REGISTERS = 2000

source, target = sys.argv[1:3]
text = open(source).read()
module = re.search(r"^module\s+tre\b.*?^endmodule", text, re.S | re.M)
if module is None:
    sys.exit(f"{source} holds no module tre")

added = [f"  wire [{REGISTERS - 1}:0] idle_power_broken_toggle;"]
for index in range(REGISTERS):
    added.append(f"  sg13g2_dfrbp_1 idle_power_broken_{index} (.CLK(clk), .RESET_B(rst_n), "
                 f".D(idle_power_broken_toggle[{index}]), .Q_N(idle_power_broken_toggle[{index}]), .Q());")
end = module.end() - len("endmodule")
text = text[:end] + "\n".join(added) + "\n" + text[end:]
open(target, "w").write(text)
print(f"{REGISTERS} toggling registers added to {target}")
