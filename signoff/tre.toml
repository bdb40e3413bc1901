include = "signoff/tre.limits.toml"
design = "design.json"
patience = 3

# The flow's variant: eco2, the second round of the timing ECO on the routed database, is signed off; base is the
# flow's own result and eco the first round.
[vars]
variant = "eco2"

[files]
synth = "build/flow/results/ihp-sg13g2/tre/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/tre/$variant/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/tre/$variant/6_final.gds"

# MEMORIES

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# The memory views limit every output to 6.4e-14 pF, a unit slip for 64 fF that no load meets; the constraints hold
# the outputs to 64 fF (constraints/tre_common.sdc).
[[timing.macro_pin]]
name = ["u_ring.gen_macro*.u_sram.u_macro/A_DOUT*", "u_ckpt.u_sram.u_macro/A_DOUT*"]
reason = "memory view's output capacitance limit of 6.4e-14 pF is a unit slip for 64 fF; the SDC holds them to 64 fF"

# MODES

[[mode]]
name = "func"
sdc = ["constraints/tre_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tre_shift.sdc"]

# CLOCK DOMAIN CROSSINGS

[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
reason = "asynchronous resets, released through each domain's reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "shift mode bypasses the reset synchronizers; recovery and removal are timed against the shift clocks"

[[crossing]]
scheme = "synchroniser"
from = ["u_regport.req_level", "u_regs.done_level", "u_core_rstsync.held", "u_port_rstsync.held"]
reason = "request and done levels of the register port handshake, and each domain's reset seen by the other"

[[crossing]]
scheme = "qualified"
from = ["u_regport.we_hold", "u_regport.addr_hold", "u_regport.wdata_hold", "u_regs.rdata_hold"]
reason = "held while the request or done level that qualifies them crosses through its synchronizer"

# SCAN

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and stitched after placement"

# POWER

[power]
workload = "test=workload"
from_ns = "load_start_ns"
to_ns = "load_end_ns"
