{
  "top": "delta_prefetcher",
  "files": [
    "build/eco2/src/rtl/associative_table.sv",
    "build/eco2/src/rtl/chain_control.sv",
    "build/eco2/src/rtl/clock_gate.sv",
    "build/eco2/src/rtl/delta_prefetcher.sv",
    "build/eco2/src/rtl/delta_tables.sv",
    "build/eco2/src/rtl/direct_table.sv",
    "build/eco2/src/rtl/history_entry.sv",
    "build/eco2/src/rtl/history_table.sv",
    "build/eco2/src/rtl/offset_table.sv",
    "build/eco2/src/rtl/prediction_core.sv",
    "build/eco2/src/rtl/prefetch_filter.sv",
    "build/eco2/src/rtl/regfile_128x64.sv",
    "build/eco2/src/rtl/register_bank.sv",
    "build/eco2/src/rtl/register_port.sv",
    "build/eco2/src/rtl/request_issue.sv",
    "build/eco2/src/rtl/reset_sync.sv",
    "build/eco2/src/rtl/sram_256x64.sv",
    "build/eco2/src/rtl/sram_64x21.sv",
    "build/eco2/src/rtl/sync_2ff.sv",
    "build/eco2/src/rtl/table_sweep.sv",
    "build/eco2/src/rtl/throttle.sv",
    "build/eco2/src/rtl/training_queue.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.052,
      "target_ns": 1.052
    },
    {
      "port": "cfg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "delta_prefetcher_tb",
    "files": [
      "tb/delta_prefetcher_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases",
      "eco/eco2/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=overflow",
      "+test=backpressure",
      "+test=sharing",
      "+test=throttle",
      "+test=reset_clk",
      "+test=regport",
      "+test=filter",
      "+test=random",
      "+test=own_update",
      "+test=source_enables +cases=tests/cases/clk_1052ps"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco2/src/model/delta_prefetcher_model.py",
  "macros": [
    "fakeram7_64x21",
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/delta_prefetcher_func.sdc"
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
