{
  "top": "sse",
  "files": [
    "rtl/sse_float_pkg.sv",
    "rtl/sse_sram_sp_256x32.sv",
    "rtl/sse_sram_sp_256x64.sv",
    "rtl/sse_sram_sp_256x16.sv",
    "rtl/sse_sram_dp_256x32.sv",
    "rtl/sse_clock_gate.sv",
    "rtl/sse_sync.sv",
    "rtl/sse_reset_sync.sv",
    "rtl/sse_capture_stage.sv",
    "rtl/sse_input.sv",
    "rtl/sse_window.sv",
    "rtl/sse_fft.sv",
    "rtl/sse_eigen_store.sv",
    "rtl/sse_weight_lane.sv",
    "rtl/sse_weight_loop.sv",
    "rtl/sse_ftest.sv",
    "rtl/sse_average.sv",
    "rtl/sse_detect.sv",
    "rtl/sse_apb.sv",
    "rtl/sse_tap.sv",
    "rtl/sse_mbist_collar.sv",
    "rtl/sse_mbist.sv",
    "rtl/sse.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 6.6666, "target_ns": 6.6666},
    {"port": "pclk", "period_ns": 20.0, "target_ns": 20.0},
    {"port": "tck", "period_ns": 50.0, "target_ns": 50.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "preset_n", "active": "low", "sync": false},
    {"port": "trst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "sse_tb",
    "files": ["tb/sse_fault_pkg.sv", "tb/sse_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=carrier",
      "+test=range",
      "+test=step",
      "+test=white,weak",
      "+test=average,average_live",
      "+test=detonly_off,detonly_on,detonly_all,detonly_live",
      "+test=backpressure",
      "+test=resets,resets_sweep",
      "+test=apb,mbist_tables",
      "+test=mbist",
      "+test=mbist_fault,mbist_fault_reset"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/sse_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_estimate_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
