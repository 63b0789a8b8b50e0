{
  "top": "foggia_brg",
  "files": [
    "rtl/brg_pkg.sv",
    "rtl/brg_clock_gate.sv",
    "rtl/brg_sync.sv",
    "rtl/brg_reset_sync.sv",
    "sram/fakeregfile_64x64.sv",
    "sram/fakeram7_128x64.sv",
    "sram/fakeram7_64x256.sv",
    "rtl/brg_sram_tag.sv",
    "rtl/brg_sram_payload.sv",
    "rtl/brg_sram_buffer.sv",
    "rtl/brg_issue_queue.sv",
    "rtl/brg_tracker_bank.sv",
    "rtl/brg_tracker.sv",
    "rtl/brg_ingress_queue.sv",
    "rtl/brg_ingress.sv",
    "rtl/brg_write_buffer.sv",
    "rtl/brg_read_buffer.sv",
    "rtl/brg_member_arbiter.sv",
    "rtl/brg_member_scheduler.sv",
    "rtl/brg_member_if.sv",
    "rtl/brg_egress_queue.sv",
    "rtl/brg_egress.sv",
    "rtl/brg_regs.sv",
    "rtl/brg_core_ctrl.sv",
    "rtl/foggia_brg.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "fabric_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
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
    "top": "foggia_brg_tb",
    "files": [
      "tb/brg_tb_pkg.sv",
      "tb/foggia_brg_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=directed",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=review",
      "+test=commit",
      "+test=resets",
      "+test=workload",
      "+test=latency",
      "+test=accepts",
      "+test=hazards",
      "+test=decoder_load +verilator+error+limit+1000",
      "+test=credit_stall,credit_shadows"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/brg_model.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeram7_128x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/foggia_brg_func.sdc"
    ]
  },
  "goal": {
    "figure": "read_lines_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
