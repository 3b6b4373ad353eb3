{
  "top": "delta_prefetcher",
  "files": [
    "rtl/associative_table.sv",
    "rtl/chain_control.sv",
    "rtl/clock_gate.sv",
    "rtl/delta_prefetcher.sv",
    "rtl/delta_tables.sv",
    "rtl/direct_table.sv",
    "rtl/history_entry.sv",
    "rtl/history_table.sv",
    "rtl/offset_table.sv",
    "rtl/prediction_core.sv",
    "rtl/prefetch_filter.sv",
    "rtl/regfile_128x64.sv",
    "rtl/register_bank.sv",
    "rtl/register_port.sv",
    "rtl/request_issue.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_64x21.sv",
    "rtl/sync_2ff.sv",
    "rtl/table_sweep.sv",
    "rtl/throttle.sv",
    "rtl/training_queue.sv"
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
      "tests/cases"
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
      "+test=source_enables,training +cases=tests/cases/clk_1052ps"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/delta_prefetcher_model.py",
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