include = ["signoff/prf_top.limits.toml", "signoff/prf_top.bumps.toml"]

# The delivered design holds the scrub-on-read bank in all four placements,
# so the design's sources, model and bench are the patched copy in
# build/eco/src (make eco-source). The bench and gate runs then simulate
# the bank that the GDS contains, and the levels check finds the RTL of the
# ECO's own run. The top's netlist holds the banks as black boxes and is the
# same either way.
design = "designs/prf_top.json"

[files]
synth = "build/prf_top/synth.v"
odb = "build/prf_top/final.odb"
gds = "build/prf_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/prf_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/prf_top.shift.sdc"]

# The scrub-on-read bank, signed off by signoff/prf_bank_eco.toml
[[macro]]
name = "prf_bank"
lef = "build/eco/prf_bank/prf_bank.lef"
gds = "build/eco/prf_bank/final.gds"
lib = { slow = "build/eco/prf_bank/prf_bank_slow.lib", fast = "build/eco/prf_bank/prf_bank_fast.lib", typical = "build/eco/prf_bank/prf_bank_typical.lib" }
report = "build/signoff/prf_bank_eco/report.json"

[[macro]]
name = "prf_rename"
lef = "build/flow/prf_rename/prf_rename.lef"
gds = "build/flow/prf_rename/final.gds"
lib = { slow = "build/flow/prf_rename/prf_rename_slow.lib", fast = "build/flow/prf_rename/prf_rename_fast.lib", typical = "build/flow/prf_rename/prf_rename_typical.lib" }

[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["macros/fakeregfile_32x46.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chained in the layout"

# The backdoor run puts errors into the macro models that INJECT cannot make.
# It reaches into the design, so it stays out of the design's bench and the
# netlist runs, and counts for coverage and mutants but not at a release.
[[extra_bench]]
top = "prf_tb"
files = [
  "build/eco/src/model/prf_model.sv",
  "build/eco/src/tb/prf_bench_if.sv",
  "build/eco/src/tb/prf_bench_pkg.sv",
  "build/eco/src/tb/prf_tb.sv",
  "build/eco/src/tb/prf_ram_backdoor.sv"
]
plusargs = ["+test=backdoor"]
timescale = "1ns/1ps"
