{
  "top": "soria_fh",
  "files": [
    "rtl/common/soria_pkg.sv",
    "rtl/common/soria_hash_pkg.sv",
    "rtl/common/soria_sync.sv",
    "rtl/common/soria_clock_gate.sv",
    "rtl/common/soria_sram.sv",
    "rtl/bank/soria_bank_arbiter.sv",
    "rtl/bank/soria_bank_clear.sv",
    "rtl/bank/soria_bank_compare.sv",
    "rtl/bank/soria_bank_event.sv",
    "rtl/bank/soria_bank_pipeline.sv",
    "rtl/bank/soria_bank_queue.sv",
    "rtl/bank/soria_bank_rescale.sv",
    "rtl/bank/soria_bank_table_write.sv",
    "rtl/bank/soria_bank_ways.sv",
    "rtl/bank/soria_bank.sv",
    "rtl/top/soria_bridge_core.sv",
    "rtl/top/soria_bridge_fab.sv",
    "rtl/top/soria_counters.sv",
    "rtl/top/soria_crossbar.sv",
    "rtl/top/soria_egress.sv",
    "rtl/top/soria_event_counter.sv",
    "rtl/top/soria_ingress.sv",
    "rtl/top/soria_reset.sv",
    "rtl/top/soria_spine.sv",
    "rtl/top/soria_fh.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8,
      "target_ns": 0.8
    },
    {
      "port": "fab_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fab_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "soria_fh_tb",
    "files": [
      "model/soria_model_pkg.sv",
      "tb/soria_tb_pkg.sv",
      "tb/soria_fh_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=smoke",
      "+test=categories",
      "+test=ways",
      "+test=contention",
      "+test=distinct",
      "+test=burst_write",
      "+test=backpressure",
      "+test=core_reset",
      "+test=fab_reset",
      "+test=reset_random",
      "+test=bridge_reset",
      "+test=workload"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/soria_model_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "soria_bank"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/soria_fh.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lookups_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}