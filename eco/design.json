{
  "top": "mir_engine",
  "files": [
    "build/eco/src/rtl/mir_sync2.sv",
    "build/eco/src/rtl/mir_reset_sync.sv",
    "build/eco/src/rtl/mir_clock_gate.sv",
    "build/eco/src/rtl/mir_sram_sp512x64.sv",
    "build/eco/src/rtl/mir_sram_tp512x16.sv",
    "build/eco/src/rtl/mir_interp.sv",
    "build/eco/src/rtl/mir_histogram.sv",
    "build/eco/src/rtl/mir_marginal.sv",
    "build/eco/src/rtl/mir_lane_readout.sv",
    "build/eco/src/rtl/mir_lane.sv",
    "build/eco/src/rtl/mir_axi_regs.sv",
    "build/eco/src/rtl/mir_sequencer.sv",
    "build/eco/src/rtl/mir_search.sv",
    "build/eco/src/rtl/mir_result.sv",
    "build/eco/src/rtl/mir_stream_port.sv",
    "build/eco/src/rtl/mir_loader.sv",
    "build/eco/src/rtl/mir_neighborhood.sv",
    "build/eco/src/rtl/mir_readout.sv",
    "build/eco/src/rtl/mir_nlogn.sv",
    "build/eco/src/rtl/mir_booth_mul.sv",
    "build/eco/src/rtl/mir_entropy.sv",
    "build/eco/src/rtl/mir_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "aclk",
      "period_ns": 17.39,
      "target_ns": 17.39
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mir_engine_tb",
    "files": [
      "build/eco/src/tb/mir_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases",
      "eco/abort_cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=one_bin +seed=2 +abort=phases",
      "+test=back_to_back +seed=3",
      "+test=search +seed=4",
      "+test=more_cases +seed=5",
      "+test=backpressure +seed=6",
      "+test=axi +seed=7 +abort=random",
      "+test=core_reset +seed=8 +abort=random",
      "+test=axi_reset +seed=9 +abort=dropped",
      "+test=reset_sweep +seed=10",
      "+test=reset_points +seed=11",
      "+test=test_mode +seed=12"
    ],
    "defines": [
      "FUNCTIONAL"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/mir_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x16_c2_bm_bist",
    "mir_lane"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/top/config.mk",
    "sdc": [
      "constraints/mir_engine.sdc"
    ]
  },
  "goal": {
    "figure": "iteration_cycles_less_readout",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
