{
  "top": "rxdm",
  "files": [
    "rtl/rxdm_sync.sv",
    "rtl/rxdm_reset_sync.sv",
    "rtl/rxdm_clock_gate.sv",
    "rtl/rxdm_sram_1p512x32.sv",
    "rtl/rxdm_sram_1p512x64.sv",
    "rtl/rxdm_sram_2p512x32.sv",
    "rtl/rxdm_host_bridge.sv",
    "rtl/rxdm_regs.sv",
    "rtl/rxdm_input.sv",
    "rtl/rxdm_frame.sv",
    "rtl/rxdm_tmap.sv",
    "rtl/rxdm_chest.sv",
    "rtl/rxdm_lane.sv",
    "rtl/rxdm_combine.sv",
    "rtl/rxdm_pack.sv",
    "rtl/rxdm.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.51,
      "target_ns": 8.51
    },
    {
      "port": "clk_host",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_host_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rxdm_tb",
    "files": [
      "tb/rxdm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=short",
      "+test=robust_align",
      "+test=edges",
      "+test=errors",
      "+test=host",
      "+test=backpressure",
      "+test=stall",
      "+test=reset_core",
      "+test=reset_host",
      "+test=reset_host +period_ns=39.9 +host_phase_ns=3.914",
      "+test=collide"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/rxdm_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "constraints/rxdm_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
