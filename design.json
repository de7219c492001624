{
  "top": "rpb_top",
  "files": [
    "rtl/rpb_pkg.sv",
    "rtl/rpb_admit.sv",
    "rtl/rpb_ahb_slave.sv",
    "rtl/rpb_buffer.sv",
    "rtl/rpb_clock_gate.sv",
    "rtl/rpb_credits.sv",
    "rtl/rpb_desc_queue.sv",
    "rtl/rpb_drain.sv",
    "rtl/rpb_drain_memory.sv",
    "rtl/rpb_drain_output.sv",
    "rtl/rpb_drain_queue.sv",
    "rtl/rpb_free.sv",
    "rtl/rpb_match.sv",
    "rtl/rpb_place.sv",
    "rtl/rpb_publish.sv",
    "rtl/rpb_reads.sv",
    "rtl/rpb_regs.sv",
    "rtl/rpb_regs_core.sv",
    "rtl/rpb_reset.sv",
    "rtl/rpb_reset_domain.sv",
    "rtl/rpb_seg_lists.sv",
    "rtl/rpb_sram_256x256.sv",
    "rtl/rpb_sram_256x64.sv",
    "rtl/rpb_sram_64x256.sv",
    "rtl/rpb_sram_64x28.sv",
    "rtl/rpb_sync.sv",
    "rtl/rpb_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_fab",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fab_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rpb_tb",
    "files": [
      "tb/rpb_tb.sv",
      "tb/rpb_tb_ahb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=order",
      "+test=duplicate",
      "+test=malformed",
      "+test=window",
      "+test=admission",
      "+test=drain",
      "+test=regs",
      "+test=reset_core",
      "+test=reset_fab",
      "+test=reset_both"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/rpb_model.py",
  "macros": [
    "fakeram7_256x256",
    "fakeram7_64x256",
    "fakeram_256x64",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
