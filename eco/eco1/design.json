{
  "top": "delta_prefetcher",
  "files": [
    "build/eco1/src/rtl/associative_table.sv",
    "build/eco1/src/rtl/chain_control.sv",
    "build/eco1/src/rtl/clock_gate.sv",
    "build/eco1/src/rtl/delta_prefetcher.sv",
    "build/eco1/src/rtl/delta_tables.sv",
    "build/eco1/src/rtl/direct_table.sv",
    "build/eco1/src/rtl/history_entry.sv",
    "build/eco1/src/rtl/history_table.sv",
    "build/eco1/src/rtl/offset_table.sv",
    "build/eco1/src/rtl/prediction_core.sv",
    "build/eco1/src/rtl/prefetch_filter.sv",
    "build/eco1/src/rtl/regfile_128x64.sv",
    "build/eco1/src/rtl/register_bank.sv",
    "build/eco1/src/rtl/register_port.sv",
    "build/eco1/src/rtl/request_issue.sv",
    "build/eco1/src/rtl/reset_sync.sv",
    "build/eco1/src/rtl/sram_256x64.sv",
    "build/eco1/src/rtl/sram_64x21.sv",
    "build/eco1/src/rtl/sync_2ff.sv",
    "build/eco1/src/rtl/table_sweep.sv",
    "build/eco1/src/rtl/throttle.sv",
    "build/eco1/src/rtl/training_queue.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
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
      "build/eco1/src/tb/delta_prefetcher_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco1/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +cases=build/eco1/src/tests/cases",
      "+test=latency +cases=build/eco1/src/tests/cases",
      "+test=overflow +cases=build/eco1/src/tests/cases",
      "+test=backpressure +cases=build/eco1/src/tests/cases",
      "+test=sharing +cases=build/eco1/src/tests/cases",
      "+test=throttle +cases=build/eco1/src/tests/cases",
      "+test=reset_clk +cases=build/eco1/src/tests/cases",
      "+test=regport +cases=build/eco1/src/tests/cases",
      "+test=filter +cases=build/eco1/src/tests/cases",
      "+test=random +cases=build/eco1/src/tests/cases",
      "+test=own_update +cases=build/eco1/src/tests/cases",
      "+test=source_enables +cases=build/eco1/src/tests/cases"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco1/src/model/delta_prefetcher_model.py",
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
