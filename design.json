{
  "top": "winterset",
  "files": [
    "rtl/wbsd_pkg.sv",
    "rtl/wbsd_tables_pkg.sv",
    "rtl/burst_sched.sv",
    "rtl/cand_queue.sv",
    "rtl/clock_gate.sv",
    "rtl/corr_detect.sv",
    "rtl/corr_projection.sv",
    "rtl/corr_thinning.sv",
    "rtl/ctx_regfile.sv",
    "rtl/det_lane.sv",
    "rtl/host_regs.sv",
    "rtl/lane_derotate.sv",
    "rtl/lane_filter.sv",
    "rtl/lane_loops.sv",
    "rtl/lane_trellis.sv",
    "rtl/reg_bus.sv",
    "rtl/reg_core.sv",
    "rtl/reset_ctrl.sv",
    "rtl/result_packer.sv",
    "rtl/sample_bank.sv",
    "rtl/sample_window.sv",
    "rtl/sched_age.sv",
    "rtl/sched_issue.sv",
    "rtl/sched_prefetch.sv",
    "rtl/seg_writer.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_512x32.sv",
    "rtl/sram_512x64.sv",
    "rtl/sync_cell.sv",
    "rtl/sync_corr.sv",
    "rtl/winterset.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    },
    {
      "port": "host_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "host_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "winterset_tb",
    "files": [
      "tb/winterset_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=iso",
      "+test=sidelobe +seed=2 +ready_pct=60",
      "+test=boundary",
      "+test=early",
      "+test=noise +seed=3 +valid_pct=85",
      "+test=gaps +seed=4",
      "+test=backpressure",
      "+test=core_reset",
      "+test=host_reset",
      "+test=resets +seed=5 +verilator+rand+reset+2 +verilator+seed+5",
      "+test=regs"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/wbsd_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_bursts_per_segment",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}