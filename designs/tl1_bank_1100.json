{
  "top": "tl1_bank",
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
    "rtl/tl1_bank.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "tl1_tb",
    "files": [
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
      "rtl/erne_tl1.sv",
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
    ],
    "instance": "dut.u_bank0"
  },
  "spec": "doc/spec.rst",
  "model": "tb/tl1_ref_model.sv",
  "macros": [
    "fakeram7_64x256",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/tl1_bank/setup.tcl",
    "sdc": [
      "constraints/tl1_bank.func.sdc"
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
