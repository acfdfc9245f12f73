include = "signoff/prf_bank.limits.toml"
design = "designs/prf_bank_eco.json"

[files]
synth = "build/eco/prf_bank/synth.v"
odb = "build/eco/prf_bank/final.odb"
gds = "build/eco/prf_bank/final.gds"

# The ECO starts from the signed-off bank and keeps its outline and pins
[frozen]
start = "build/flow/prf_bank/final.odb"
keep = ["ports", "pins", "pin_order", "outline"]

# At least 95% of the start's instances stay where they were
[[goal]]
figure = "unmoved_share"
value = "1 - (cells_moved + cells_removed) / (placed_cells - cells_added + cells_removed)"
min = 0.95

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
  "build/eco/src/rtl/prf_top.sv",
  "build/eco/src/model/prf_model.sv",
  "build/eco/src/tb/prf_bench_if.sv",
  "build/eco/src/tb/prf_bench_pkg.sv",
  "build/eco/src/tb/prf_tb.sv",
  "build/eco/src/tb/prf_ram_backdoor.sv"
]
plusargs = ["+test=backdoor"]
timescale = "1ns/1ps"
