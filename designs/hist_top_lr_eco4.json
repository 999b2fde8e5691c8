{
  "top": "hist_top",
  "files": [
    "build/hist_top_lr_eco4/src/rtl/clock_gate.sv",
    "build/hist_top_lr_eco4/src/rtl/sync_bit.sv",
    "build/hist_top_lr_eco4/src/rtl/reset_sync.sv",
    "build/hist_top_lr_eco4/src/rtl/hist_sram.sv",
    "build/hist_top_lr_eco4/src/rtl/hist_lane.sv",
    "build/hist_top_lr_eco4/src/rtl/coates_engine.sv",
    "build/hist_top_lr_eco4/src/rtl/frame_seq.sv",
    "build/hist_top_lr_eco4/src/rtl/readout.sv",
    "build/hist_top_lr_eco4/src/rtl/ring_node.sv",
    "build/hist_top_lr_eco4/src/rtl/hist_part.sv",
    "build/hist_top_lr_eco4/src/rtl/strobe_regs.sv",
    "build/hist_top_lr_eco4/src/rtl/stream_slice.sv",
    "build/hist_top_lr_eco4/src/rtl/stream_merge.sv",
    "build/hist_top_lr_eco4/src/rtl/exposure_ctrl.sv",
    "build/hist_top_lr_eco4/src/rtl/ring_return.sv",
    "build/hist_top_lr_eco4/src/rtl/commit_ctrl.sv",
    "build/hist_top_lr_eco4/src/rtl/hist_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "ring_clk",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hist_tb",
    "files": [
      "build/hist_top_lr_eco4/src/tb/hist_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/coates_vectors.mem"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload +held +period_ns=8.695",
      "+test=core_reset +held +period_ns=8.695",
      "+test=ring_reset +cut +held +period_ns=8.695",
      "+test=ring +held +period_ns=8.695",
      "+test=commit +held +period_ns=8.695",
      "+test=window +held +period_ns=8.695",
      "+test=strobes +held +period_ns=8.695",
      "+test=forward +held +period_ns=8.695",
      "+test=correct +held +period_ns=8.695",
      "+test=exposure +held +period_ns=8.695",
      "+test=random +seed=1 +held +period_ns=8.695",
      "+test=random +seed=2 +held +period_ns=8.695"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/hist_model.py",
  "macros": [
    "RM_IHPSG13_2P_1024x16_c2_bm_bist",
    "hist_part"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/hist_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_hits_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
