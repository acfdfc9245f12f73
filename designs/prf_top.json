{
  "top": "prf_top",
  "files": [
    "build/eco/src/rtl/prf_pkg.sv",
    "build/eco/src/rtl/prf_clock_gate.sv",
    "build/eco/src/rtl/prf_bank_ram.sv",
    "build/eco/src/rtl/prf_bank_encoder.sv",
    "build/eco/src/rtl/prf_bank_corrector.sv",
    "build/eco/src/rtl/prf_bank_write_buffer.sv",
    "build/eco/src/rtl/prf_bank_read_pipeline.sv",
    "build/eco/src/rtl/prf_bank.sv",
    "build/eco/src/rtl/prf_map_ram.sv",
    "build/eco/src/rtl/prf_rename_update_match.sv",
    "build/eco/src/rtl/prf_rename_map_select.sv",
    "build/eco/src/rtl/prf_rename_map_write.sv",
    "build/eco/src/rtl/prf_rename_free_bank.sv",
    "build/eco/src/rtl/prf_rename_warp_table.sv",
    "build/eco/src/rtl/prf_rename_allocate.sv",
    "build/eco/src/rtl/prf_rename.sv",
    "build/eco/src/rtl/prf_top_issue.sv",
    "build/eco/src/rtl/prf_top_request_queue.sv",
    "build/eco/src/rtl/prf_top_response.sv",
    "build/eco/src/rtl/prf_top_error.sv",
    "build/eco/src/rtl/prf_top_writeback.sv",
    "build/eco/src/rtl/prf_top_return.sv",
    "build/eco/src/rtl/prf_top.sv"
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
      "build/eco/src/model/prf_model.sv",
      "build/eco/src/tb/prf_bench_if.sv",
      "build/eco/src/tb/prf_bench_pkg.sv",
      "build/eco/src/tb/prf_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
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
      "+test=scrub"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "build/eco/src/doc/interface.rst",
  "model": "build/eco/src/model/prf_model.sv",
  "macros": [
    "prf_bank",
    "prf_rename",
    "fakeram_256x128",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/prf_top/config.mk",
    "sdc": [
      "constraints/prf_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_renames_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Superscalar Processors: Register Renaming, Reorder Buffers, and How Modern Cores Extract ILP"
    ]
  }
}