{
  "top": "verdite_csc",
  "files": [
    "build/eco2/src/rtl/csc_sync.sv",
    "build/eco2/src/rtl/csc_reset_sync.sv",
    "build/eco2/src/rtl/csc_clock_gate.sv",
    "build/eco2/src/rtl/csc_clock_mux.sv",
    "build/eco2/src/rtl/csc_sram_2p512x32.sv",
    "build/eco2/src/rtl/csc_sram_2p1024x32.sv",
    "build/eco2/src/rtl/csc_sram_1p1024x64.sv",
    "build/eco2/src/rtl/csc_lane.sv",
    "build/eco2/src/rtl/csc_sum_memory.sv",
    "build/eco2/src/rtl/csc_finalizer.sv",
    "build/eco2/src/rtl/csc_history.sv",
    "build/eco2/src/rtl/csc_matcher.sv",
    "build/eco2/src/rtl/csc_control.sv",
    "build/eco2/src/rtl/csc_link_fifo.sv",
    "build/eco2/src/rtl/csc_link.sv",
    "build/eco2/src/rtl/verdite_csc.sv"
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
      "build/eco2/src/tests/cases"
    ],
    "seconds": 25,
    "plusargs": [
      "+test=workload +cases=build/eco2/src/tests/cases",
      "+test=delays +cases=build/eco2/src/tests/cases",
      "+test=jitter_blanking +cases=build/eco2/src/tests/cases",
      "+test=warmup_frozen +cases=build/eco2/src/tests/cases",
      "+test=stalls +cases=build/eco2/src/tests/cases",
      "+test=settings +cases=build/eco2/src/tests/cases",
      "+test=geometry +cases=build/eco2/src/tests/cases",
      "+test=end_burst +cases=build/eco2/src/tests/cases",
      "+test=bursts +cases=build/eco2/src/tests/cases",
      "+test=link +cases=build/eco2/src/tests/cases",
      "+test=resets +cases=build/eco2/src/tests/cases",
      "+test=reset_random +cases=build/eco2/src/tests/cases +verilator+rand+reset+2 +verilator+seed+7"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/eco2/src/model/csc_model.py",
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
