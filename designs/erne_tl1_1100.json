{
  "top": "erne_tl1",
  "files": [
    "rtl/tl1_pkg.sv",
    "rtl/tl1_clock_gate.sv",
    "rtl/tl1_data_ram.sv",
    "rtl/tl1_return_ram.sv",
    "rtl/tl1_bank_request_queue.sv",
    "rtl/tl1_bank_tag_array.sv",
    "rtl/tl1_bank_tag_pipe.sv",
    "rtl/tl1_bank_replay_queue.sv",
    "rtl/tl1_bank_miss_sender.sv",
    "rtl/tl1_bank_data_stage.sv",
    "rtl/tl1_bank_return_buffer.sv",
    "rtl/tl1_bank.sv",
    "rtl/tl1_reset_sync.sv",
    "rtl/tl1_skid_queue.sv",
    "rtl/tl1_xbar.sv",
    "rtl/tl1_scoreboard.sv",
    "rtl/tl1_gather.sv",
    "rtl/tl1_miss_arb.sv",
    "rtl/tl1_fill_dist.sv",
    "rtl/tl1_invalidate_ctrl.sv",
    "rtl/tl1_event_counters.sv",
    "rtl/tl1_lite_regs.sv",
    "rtl/tl1_ldst_pipe.sv",
    "rtl/erne_tl1.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "lite_clk",
      "period_ns": 1.818,
      "target_ns": 1.818
    }
  ],
  "reset": {
    "port": "rst_n",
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
    "top": "tl1_tb",
    "files": [
      "tb/tl1_tb_pkg.sv",
      "tb/tl1_ref_model.sv",
      "tb/tl1_l2_model.sv",
      "tb/tl1_lite_master.sv",
      "tb/tl1_quad_source.sv",
      "tb/tl1_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=misses",
      "+test=conflicts",
      "+test=backpressure",
      "+test=errors",
      "+test=replay",
      "+test=invalidate",
      "+test=resets",
      "+test=registers",
      "+test=order",
      "+test=throughbus"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/tl1_ref_model.sv",
  "macros": [
    "fakeram7_64x256",
    "fakeregfile_128x64",
    "tl1_bank"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/erne_tl1/setup.tcl",
    "sdc": [
      "constraints/erne_tl1.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_hit_quads_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
