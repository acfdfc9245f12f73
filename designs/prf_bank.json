{
  "top": "prf_bank",
  "files": [
    "rtl/prf_pkg.sv",
    "rtl/prf_clock_gate.sv",
    "rtl/prf_bank_ram.sv",
    "rtl/prf_bank_encoder.sv",
    "rtl/prf_bank_corrector.sv",
    "rtl/prf_bank_write_buffer.sv",
    "rtl/prf_bank_read_pipeline.sv",
    "rtl/prf_bank.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "prf_tb",
    "files": [
      "rtl/prf_map_ram.sv",
      "rtl/prf_rename_update_match.sv",
      "rtl/prf_rename_map_select.sv",
      "rtl/prf_rename_map_write.sv",
      "rtl/prf_rename_free_bank.sv",
      "rtl/prf_rename_warp_table.sv",
      "rtl/prf_rename_allocate.sv",
      "rtl/prf_rename.sv",
      "rtl/prf_top_issue.sv",
      "rtl/prf_top_request_queue.sv",
      "rtl/prf_top_response.sv",
      "rtl/prf_top_error.sv",
      "rtl/prf_top_writeback.sv",
      "rtl/prf_top_return.sv",
      "rtl/prf_top.sv",
      "model/prf_model.sv",
      "tb/prf_bench_if.sv",
      "tb/prf_bench_pkg.sv",
      "tb/prf_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_bank0",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=burst",
      "+test=reset",
      "+test=ecc",
      "+test=directed",
      "+test=full",
      "+test=writeback",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=random +seed=4"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/prf_model.sv",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/prf_bank/config.mk",
    "sdc": [
      "constraints/prf_bank.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Superscalar Processors: Register Renaming, Reorder Buffers, and How Modern Cores Extract ILP"
    ]
  }
}