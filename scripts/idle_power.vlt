`verilator_config

// Only the design is dumped, so the activity file holds nothing that the power tool cannot map.
tracing_off -scope "idle_power.*"
tracing_on -scope "idle_power.bench.dut*"
