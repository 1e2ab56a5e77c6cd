{
  "top": "komatiite_mrg",
  "files": [
    "rtl/mrg_clock_gate.sv",
    "rtl/mrg_clock_mux.sv",
    "rtl/mrg_sync.sv",
    "rtl/mrg_reset_sync.sv",
    "rtl/mrg_sram_128x64.sv",
    "rtl/mrg_staging.sv",
    "rtl/mrg_region_in.sv",
    "rtl/mrg_reader.sv",
    "rtl/mrg_merge_node.sv",
    "rtl/mrg_list_out.sv",
    "rtl/mrg_sequencer.sv",
    "rtl/mrg_regs.sv",
    "rtl/mrg_mbist.sv",
    "rtl/mrg_tap.sv",
    "rtl/komatiite_mrg.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.83333,
      "target_ns": 0.83333
    },
    {
      "port": "reg_clk",
      "period_ns": 1.66666,
      "target_ns": 1.66666
    },
    {
      "port": "tck",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": true
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "komatiite_mrg_tb",
    "files": [
      "tb/komatiite_mrg_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/model_stimulus.hex",
      "tests/cases/model_expected.hex",
      "tests/cases/model_counters.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=model",
      "+test=frames",
      "+test=truncate",
      "+test=errors",
      "+test=timeout",
      "+test=registers",
      "+test=bist",
      "+test=bist_fault +fault_macro=5 +fault_stuck=77:5:0 +fault_coupling=20:100:41:fall:1",
      "+test=test_mode",
      "+test=resets",
      "+test=reset_together"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/mrg_model.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/komatiite_mrg_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_event_period_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}