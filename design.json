{
  "top": "verdite_csc",
  "files": [
    "rtl/csc_sync.sv",
    "rtl/csc_reset_sync.sv",
    "rtl/csc_shared_reset_sync.sv",
    "rtl/csc_clock_gate.sv",
    "rtl/csc_clock_mux.sv",
    "rtl/csc_sram_2p512x32.sv",
    "rtl/csc_sram_2p1024x32.sv",
    "rtl/csc_sram_1p1024x64.sv",
    "rtl/csc_lane.sv",
    "rtl/csc_sum_memory.sv",
    "rtl/csc_finalizer.sv",
    "rtl/csc_history.sv",
    "rtl/csc_matcher.sv",
    "rtl/csc_control.sv",
    "rtl/csc_link_fifo.sv",
    "rtl/csc_link.sv",
    "rtl/verdite_csc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 9.259,
      "target_ns": 9.259
    },
    {
      "port": "fabric_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "verdite_csc_tb",
    "files": [
      "tb/verdite_csc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 25,
    "plusargs": [
      "+test=workload",
      "+test=delays",
      "+test=jitter_blanking",
      "+test=warmup_frozen",
      "+test=stalls",
      "+test=settings",
      "+test=geometry",
      "+test=end_burst",
      "+test=bursts",
      "+test=link",
      "+test=resets",
      "+test=reset_random +verilator+rand+reset+2 +verilator+seed+7"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/csc_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_1024x32_c2_bm_bist",
    "RM_IHPSG13_1P_1024x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/verdite_csc.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tap_pixels_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
