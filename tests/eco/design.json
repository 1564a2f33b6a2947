{
  "top": "tmu",
  "files": [
    "build/tmu_eco/src/rtl/tmu_pkg.sv",
    "build/tmu_eco/src/rtl/tmu_sync.sv",
    "build/tmu_eco/src/rtl/tmu_clock_gate.sv",
    "build/tmu_eco/src/rtl/tmu_sram_256x64.sv",
    "build/tmu_eco/src/rtl/tmu_sram_256x48.sv",
    "build/tmu_eco/src/rtl/tmu_ring.sv",
    "build/tmu_eco/src/rtl/tmu_cdc.sv",
    "build/tmu_eco/src/rtl/tmu_regs.sv",
    "build/tmu_eco/src/rtl/tmu_sequencer.sv",
    "build/tmu_eco/src/rtl/tmu_ingress.sv",
    "build/tmu_eco/src/rtl/tmu_align.sv",
    "build/tmu_eco/src/rtl/tmu_lane.sv",
    "build/tmu_eco/src/rtl/tmu_lag_writer.sv",
    "build/tmu_eco/src/rtl/tmu_peak.sv",
    "build/tmu_eco/src/rtl/tmu_interp_coeff.sv",
    "build/tmu_eco/src/rtl/tmu_interp.sv",
    "build/tmu_eco/src/rtl/tmu_calib.sv",
    "build/tmu_eco/src/rtl/tmu_result.sv",
    "build/tmu_eco/src/rtl/tmu.sv"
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
    "files": ["build/tmu_eco/src/model/tmu_model_pkg.sv", "build/tmu_eco/src/tb/tmu_tb.sv"],
    "inc": ["build/tmu_eco/src/tb"],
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
  "model": "build/tmu_eco/src/model/tmu_model_pkg.sv",
  "macros": ["RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_256x48_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/tmu/setup.tcl", "sdc": ["constraints/tmu_func.sdc"]},
  "goal": {"figure": "search_overhead_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
