# Partition flows: ORFS synthesis, then floorplan, macros, pins, grid, placement,
# scan chains, clock tree, routing and GDS.
#   make prf_bank-place        one partition, up to a stage (synth floorplan macros pins pdn global place
#                              scan cts groute route repair final gds image views congestion)
#   make partitions            both partitions placed side by side, four threads each
#   make partitions-gds        both partitions routed and streamed, side by side
#   make partition-views       abstracts and timing views of both routed partitions for the top
#   make bank-sizing           cell counts of the bank at WB_DEPTH 2 and 3
#   make ci-bank-gpl           the bank through global placement, with its checks
# The rename partition takes longest to route and runs at eight threads, the
# bank at four. Each level keeps its own count, since the tools' results
# repeat exactly only at a fixed thread count.
PARTITION_MAKE = $(MAKE) -f flow/common/level.mk NUM_CORES=4
RENAME_MAKE = $(MAKE) -f flow/common/level.mk NUM_CORES=8

.PHONY: partitions partitions-gds partition-views partitions-synth bank-sizing ci-bank-gpl

prf_bank-%:
	$(PARTITION_MAKE) LEVEL=prf_bank $*

prf_rename-%:
	$(RENAME_MAKE) LEVEL=prf_rename $*

partitions:
	$(MAKE) -j2 prf_bank-image prf_rename-image

partitions-gds:
	$(MAKE) -j2 prf_bank-gds prf_rename-gds

partition-views:
	$(MAKE) -j2 prf_bank-views prf_rename-views

partitions-synth:
	$(MAKE) -j2 prf_bank-synth prf_rename-synth

# The override is for this count only: the top never sets WB_DEPTH.
bank-sizing:
	$(MAKE) -j2 prf_bank-synth bank-sizing-wb2
	python3 scripts/flow_cell_count.py build/flow/prf_bank_wb2/synth_stat.txt build/flow/prf_bank/synth_stat.txt

.PHONY: bank-sizing-wb2
bank-sizing-wb2:
	$(PARTITION_MAKE) LEVEL=prf_bank VARIANT=wb2 SYNTH_PARAMETERS='WB_DEPTH 2' synth

# The job always starts from synthesis in an area of its own.
ci-bank-gpl:
	rm -rf build/flow/prf_bank_ci
	$(PARTITION_MAKE) LEVEL=prf_bank VARIANT=ci check-global

# Delay of a repeated 450 um wire, from which the port budgets are derived
WIRE_CASES := BUFx12f_ASAP7_75t_L:100:M7 BUFx12f_ASAP7_75t_L:75:M7 BUFx12f_ASAP7_75t_L:150:M7 \
  BUFx12f_ASAP7_75t_L:100:M5 BUFx12f_ASAP7_75t_L:100:M4
.PHONY: wire-delay
wire-delay:
	mkdir -p build/flow/wire
	printf '%-22s %5s %5s %8s %8s %8s\n' buffer pitch layer clk_q arrival setup > build/flow/wire/wire.rpt
	for case in $(WIRE_CASES); do \
	  IFS=: read buffer pitch layer <<< "$$case"; \
	  WIRE_BUFFER=$$buffer WIRE_PITCH=$$pitch WIRE_LAYER=$$layer PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	    FLOW_OUT=build/flow/wire openroad -no_init -exit -log build/flow/wire/$$layer.$$pitch.log flow/common/wire.tcl > /dev/null || exit 1; \
	done
	cat build/flow/wire/wire.rpt
