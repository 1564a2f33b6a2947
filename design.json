{
  "top": "tmu",
  "files": [
    "rtl/tmu_pkg.sv",
    "rtl/tmu_sync.sv",
    "rtl/tmu_clock_gate.sv",
    "rtl/tmu_sram_256x64.sv",
    "rtl/tmu_sram_256x48.sv",
    "rtl/tmu_ring.sv",
    "rtl/tmu_cdc.sv",
    "rtl/tmu_regs.sv",
    "rtl/tmu_sequencer.sv",
    "rtl/tmu_ingress.sv",
    "rtl/tmu_align.sv",
    "rtl/tmu_lane.sv",
    "rtl/tmu_lag_writer.sv",
    "rtl/tmu_peak.sv",
    "rtl/tmu_interp_coeff.sv",
    "rtl/tmu_interp.sv",
    "rtl/tmu_calib.sv",
    "rtl/tmu_result.sv",
    "rtl/tmu.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 6.45, "target_ns": 6.45},
    {"port": "ring_clk", "period_ns": 40.0, "target_ns": 40.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": true}],
  "bench": {
    "top": "tmu_tb",
    "files": ["model/tmu_model_pkg.sv", "tb/tmu_tb.sv"],
    "inc": ["tb"],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=limits",
      "+test=peaks",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=commit",
      "+test=calib",
      "+test=backpressure",
      "+test=ring",
      "+test=lanes"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tmu_model_pkg.sv",
  "macros": ["RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_256x48_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/tmu/setup.tcl", "sdc": ["constraints/tmu_func.sdc"]},
  "goal": {"figure": "search_overhead_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
