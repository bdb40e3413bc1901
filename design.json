{
  "top": "tre",
  "files": [
    "rtl/tre_pkg.sv",
    "rtl/tre_icg.sv",
    "rtl/tre_sync.sv",
    "rtl/tre_rstsync.sv",
    "rtl/tre_sram_ring.sv",
    "rtl/tre_sram_ckpt.sv",
    "rtl/tre_capture.sv",
    "rtl/tre_ring_link.sv",
    "rtl/tre_ring.sv",
    "rtl/tre_ckpt.sv",
    "rtl/tre_seq.sv",
    "rtl/tre_lane_coef.sv",
    "rtl/tre_lane_interp.sv",
    "rtl/tre_lane.sv",
    "rtl/tre_outreg.sv",
    "rtl/tre_regs.sv",
    "rtl/tre_regport.sv",
    "rtl/tre.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 8.333, "target_ns": 8.333},
    {"port": "reg_clk", "period_ns": 50.0, "target_ns": 50.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "reg_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "tre_tb",
    "files": ["tb/tre_tb.sv"],
    "inc": ["tb"],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload", "+test=idle", "+test=regs", "+test=reset_core", "+test=reset_port",
                 "+test=dr1_end", "+test=dr5_same", "+test=dr7_start", "+test=wrap",
                 "+test=lock_edge"]
  },
  "spec": "doc/specification.rst",
  "model": "model/tre_model.py",
  "macros": ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/tre_func.sdc"]},
  "goal": {"figure": "bench_lane_samples_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": ["Memory Sizing of a Scalable SRAM In-Memory Computing Tile Based Architecture"]}
}
