{
  "top": "spc_bank",
  "files": [
    "rtl/common/spc_pkg.sv",
    "rtl/common/spc_clock_gate.sv",
    "rtl/common/spc_reset_sync.sv",
    "rtl/common/spc_sram_256x128.sv",
    "rtl/common/spc_sram_256x64.sv",
    "rtl/bank/spc_alloc.sv",
    "rtl/bank/spc_compress.sv",
    "rtl/bank/spc_data.sv",
    "rtl/bank/spc_fill.sv",
    "rtl/bank/spc_header.sv",
    "rtl/bank/spc_issue.sv",
    "rtl/bank/spc_l1_queue.sv",
    "rtl/bank/spc_report.sv",
    "rtl/bank/spc_bank.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.111, "target_ns": 1.111}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "spc_bank_tb",
    "files": [
      "tb/models/fakeram_256x128.sv",
      "tb/models/fakeram_256x64.sv",
      "tb/bank/spc_bank_ref_pkg.sv",
      "tb/bank/spc_bank_tb.sv"
    ],
    "inc": [],
    "data": ["tests/cases/bank_vectors.hex"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=reset +seed=2",
      "+test=overflow_latency +seed=3",
      "+test=header_buffer +seed=4",
      "+test=repark +seed=5",
      "+test=held +seed=6",
      "+test=overflow +seed=7",
      "+test=forms +seed=8",
      "+test=vectors +seed=9",
      "+test=random +seed=10",
      "+test=random +seed=11"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/spc_model.py",
  "macros": ["fakeram_256x128", "fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/bank/settings.tcl", "sdc": ["constraints/bank_func.sdc", "constraints/bank_shift.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
