{
  "top": "spc_top",
  "files": [
    "rtl/common/spc_pkg.sv",
    "rtl/common/spc_clock_gate.sv",
    "rtl/common/spc_reset_sync.sv",
    "rtl/common/spc_sram_256x128.sv",
    "rtl/common/spc_sram_256x64.sv",
    "rtl/bank/spc_alloc.sv",
    "rtl/bank/spc_bank.sv",
    "rtl/bank/spc_compress.sv",
    "rtl/bank/spc_data.sv",
    "rtl/bank/spc_fill.sv",
    "rtl/bank/spc_header.sv",
    "rtl/bank/spc_issue.sv",
    "rtl/bank/spc_l1_queue.sv",
    "rtl/bank/spc_report.sv",
    "rtl/top/spc_axi_slave.sv",
    "rtl/top/spc_event_counter.sv",
    "rtl/top/spc_l1_arbiter.sv",
    "rtl/top/spc_l1_half.sv",
    "rtl/top/spc_lowest_select.sv",
    "rtl/top/spc_registers.sv",
    "rtl/top/spc_resume_broadcast.sv",
    "rtl/top/spc_sequencer.sv",
    "rtl/top/spc_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "aclk",
      "period_ns": 2.222,
      "target_ns": 2.222
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "spc_top_tb",
    "files": [
      "tb/models/fakeram_256x128.sv",
      "tb/models/fakeram_256x64.sv",
      "tb/top/spc_top_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=reset_core",
      "+test=reset_axi",
      "+test=overflow",
      "+test=store_full",
      "+test=fill_stall",
      "+test=resume_sweep",
      "+test=repark",
      "+test=axi",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=bounds"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/spc_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "spc_bank"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/settings.tcl",
    "sdc": [
      "constraints/top_func.sdc",
      "constraints/top_shift.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
