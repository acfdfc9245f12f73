# The top's bench with a shallower write buffer in every bank

BENCH_DEPTH := 2
BENCH_DEPTH_OUT := build/bench-wb$(BENCH_DEPTH)
BENCH_DEPTH_TESTS := latency burst
BENCH_VERILATOR := verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL --x-initial unique --x-assign unique \
  --output-split-cfuncs 1000 --cc --main --exe --build -j 2 --top-module prf_tb -o bench \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"

# Sign-off's bench may not override a design parameter, so we compile a copy
# of prf_bank.sv whose WB_DEPTH default is BENCH_DEPTH beside every other
# file as it stands, once for the frozen sources and once for the ECO's
# patched copy (designs/prf_top.json lists the patched copy; the frozen run
# takes the same files from rtl/, tb/ and model/). tb/prf_bench_depth.sv
# prints the depth of each bank, and a run passes only with BENCH PASS, its
# latency figure and all four banks at BENCH_DEPTH. The C++ is compiled at
# -O0 because that halves the build, and the runs still take well under a
# minute.
BENCH_PATCHED := build/eco/src/
.PHONY: bench-wb2 bench-wb2-rtl bench-wb2-eco
bench-wb2: bench-wb2-rtl bench-wb2-eco

bench-wb2-eco: eco-source

bench-wb2-rtl bench-wb2-eco: bench-wb2-%:
	rm -rf $(BENCH_DEPTH_OUT)-$*
	mkdir -p $(BENCH_DEPTH_OUT)-$*/src
	source=$(if $(filter eco,$*),$(BENCH_PATCHED))rtl/prf_bank.sv; \
	sed 's/^  parameter int WB_DEPTH = 3$$/  parameter int WB_DEPTH = $(BENCH_DEPTH)/' $$source > $(BENCH_DEPTH_OUT)-$*/src/prf_bank.sv; \
	test "$$(diff $$source $(BENCH_DEPTH_OUT)-$*/src/prf_bank.sv | grep -c '^>')" = 1 \
	  || { echo "bench-wb2-$*: the copy of $$source does not set WB_DEPTH to $(BENCH_DEPTH)"; exit 1; }

	files=$$(python3 -c 'import json, sys; d = json.load(open("designs/prf_top.json")); \
	  names = [f if sys.argv[2] else f.removeprefix(sys.argv[3]) for f in d["files"] + d["bench"]["files"]]; \
	  assert sys.argv[2] or all(not f.startswith("build/") for f in names), "unexpected file in the list"; \
	  print(" ".join(sys.argv[1] if f.endswith("rtl/prf_bank.sv") else f for f in names))' \
	  $(BENCH_DEPTH_OUT)-$*/src/prf_bank.sv "$(filter eco,$*)" $(BENCH_PATCHED)); \
	echo "bench-wb2-$*: $$files" > $(BENCH_DEPTH_OUT)-$*/files.txt; \
	$(BENCH_VERILATOR) --Mdir $(BENCH_DEPTH_OUT)-$*/obj -Irtl tb/prf_bench_cells.sv macros/fakeram_256x128.v \
	  macros/fakeregfile_32x46.v $$files tb/prf_bench_depth.sv > $(BENCH_DEPTH_OUT)-$*/build.log 2>&1 \
	  || { tail -20 $(BENCH_DEPTH_OUT)-$*/build.log; exit 1; }

	status=0; \
	for test in $(BENCH_DEPTH_TESTS); do \
	  log=$(BENCH_DEPTH_OUT)-$*/$$test.log; \
	  code=0; \
	  timeout 600 $(BENCH_DEPTH_OUT)-$*/obj/bench +test=$$test > $$log 2>&1 || code=$$?; \
	  depths=$$(grep -c '^bench: prf_tb\.dut\.u_bank[0-3]\.u_bench_depth write buffer depth $(BENCH_DEPTH)$$' $$log || true); \
	  grep -h 'BENCH FAIL bench\|^burst: .* A after' $$log | head -12 || true; \
	  grep -h '^FIGURE [a-z_]*latency_max ' $$log || true; \
	  if [ $$code = 0 ] && [ $$depths = 4 ] && grep -q '^BENCH PASS$$' $$log && grep -Eq '^FIGURE [a-z_]*latency_max [0-9]+$$' $$log; then \
	    echo "bench-wb2-$*: test=$$test PASS"; \
	  else \
	    echo "bench-wb2-$*: test=$$test FAIL (exit $$code, $$depths of 4 banks at depth $(BENCH_DEPTH), $$(grep -h '^BENCH' $$log | tail -1))"; \
	    status=1; \
	  fi; \
	done; \
	exit $$status
