include = "signoff/prf_bank.limits.toml"
design = "designs/prf_bank.json"

[files]
synth = "build/flow/prf_bank/synth.v"
odb = "build/flow/prf_bank/final.odb"
gds = "build/flow/prf_bank/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/prf_bank.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/prf_bank.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.v"]

# Simulated inside the top's bench only
[[macro]]
name = "fakeregfile_32x46"
model = ["macros/fakeregfile_32x46.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chained in the layout"

# Partition budgets, derived in doc/plan.rst from the top's wires
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.7]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# The backdoor run puts errors into the macro models that INJECT cannot make.
# It reaches into the design, so it stays out of the design's bench and the
# netlist runs, and counts for coverage and mutants but not at a release.
[[extra_bench]]
top = "prf_tb"
files = [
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
  "tb/prf_tb.sv",
  "tb/prf_ram_backdoor.sv"
]
plusargs = ["+test=backdoor"]
timescale = "1ns/1ps"
