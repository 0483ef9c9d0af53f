{
  "top": "iecc_checker",
  "files": [
    "rtl/iecc_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/reset_sync.sv",
    "rtl/run_sync.sv",
    "rtl/sram_2p_256x32.sv",
    "rtl/secded_syndrome.sv",
    "rtl/secded_correct.sv",
    "rtl/error_counter.sv",
    "rtl/error_log.sv",
    "rtl/lite_slave.sv",
    "rtl/request_tracker.sv",
    "rtl/check_line_directory.sv",
    "rtl/ordered_window.sv",
    "rtl/phy_return.sv",
    "rtl/staging_buffer.sv",
    "rtl/check_field_unpacker.sv",
    "rtl/check_line_buffer.sv",
    "rtl/ecc_decoder.sv",
    "rtl/read_output.sv",
    "rtl/ce_threshold.sv",
    "rtl/control_regs.sv",
    "rtl/iecc_checker.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.52,
      "target_ns": 7.52
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "lite_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "iecc_checker_tb",
    "files": [
      "tb/iecc_model.sv",
      "tb/iecc_checker_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=errors",
      "+test=backpressure",
      "+test=invalidate",
      "+test=registers",
      "+test=core_reset",
      "+test=lite_reset,ce_threshold",
      "+test=protocol",
      "+test=model_cases",
      "+test=review_cases"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/iecc_model.sv",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_line",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
