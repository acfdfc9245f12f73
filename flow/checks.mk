# The project's own checks beside sign-off, with their failure cases.
# Run from the repository root: make -f flow/checks.mk checks checks-failure
SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c

FLOW_HOME ?= /opt/orfs/flow
CHECK_PLATFORM := $(FLOW_HOME)/platforms/asap7
CHECK_OUT := build/checks
CHECK_OPENROAD := openroad -threads 4 -no_init -no_splash -exit

# Databases: the routed partitions and the top's latest stage
# The bank is the scrub-on-read ECO, which stands in all four placements.
# Its placement target is judged on the bank's placed database, since the
# ECO starts from the routed one and keeps its outline.
CHECK_BANK_ODB ?= build/eco/prf_bank/final.odb
CHECK_RENAME_ODB ?= build/flow/prf_rename/final.odb
CHECK_BANK_PLACE_ODB ?= build/flow/prf_bank/place.odb
CHECK_RENAME_PLACE_ODB ?= build/flow/prf_rename/place.odb
CHECK_TOP_ODB ?= $(firstword $(wildcard build/prf_top/final.odb build/prf_top/route.odb build/prf_top/cts.odb) \
  build/prf_top/place.odb)

.PHONY: checks checks-failure check-scan check-scan-failure check-xprop check-xprop-failure \
  check-physical check-physical-failure check-clocks check-clocks-failure check-survivors check-survivors-failure \
  check-lanes check-lanes-failure

checks: check-scan check-xprop check-physical check-clocks check-survivors check-lanes
checks-failure: check-scan-failure check-xprop-failure check-physical-failure check-clocks-failure \
  check-survivors-failure check-lanes-failure

# Netlists without the physical-only cells
define write_netlist
	mkdir -p $(@D)
	NETLIST_ODB=$< NETLIST_OUT=$@ $(CHECK_OPENROAD) flow/flat/netlist.tcl > $@.log
endef

$(CHECK_OUT)/netlists/prf_bank.v: $(CHECK_BANK_ODB)
	$(write_netlist)

$(CHECK_OUT)/netlists/prf_rename.v: $(CHECK_RENAME_ODB)
	$(write_netlist)

$(CHECK_OUT)/netlists/prf_top.v: $(CHECK_TOP_ODB)
	$(write_netlist)

# Scan shift
CHECK_SCAN = python3 scripts/check_scan_shift.py --models $(CHECK_PLATFORM)/verilog/stdcell
CHECK_MACROS := macros/fakeram_256x128.v macros/fakeregfile_32x46.v

.PHONY: check-scan-prf_bank check-scan-prf_rename check-scan-prf_top
check-scan: check-scan-prf_bank check-scan-prf_rename check-scan-prf_top

check-scan-prf_bank check-scan-prf_rename: check-scan-%: $(CHECK_OUT)/netlists/%.v
	mkdir -p $(CHECK_OUT)/scan
	$(CHECK_SCAN) --level $* --netlist $< --macros $(CHECK_MACROS) --work $(CHECK_OUT)/scan/$* \
	  --report $(CHECK_OUT)/scan/$*.rpt 2>&1 | tee $(CHECK_OUT)/scan/$*.log

# The top with every partition's netlist, so that all 56 chains are shifted
check-scan-prf_top: $(CHECK_OUT)/netlists/prf_top.v $(CHECK_OUT)/netlists/prf_bank.v $(CHECK_OUT)/netlists/prf_rename.v
	mkdir -p $(CHECK_OUT)/scan
	$(CHECK_SCAN) --level prf_top --netlist $^ --macros $(CHECK_MACROS) --work $(CHECK_OUT)/scan/prf_top \
	  --report $(CHECK_OUT)/scan/prf_top.rpt 2>&1 | tee $(CHECK_OUT)/scan/prf_top.log

$(CHECK_OUT)/cases/scan_cut.odb: $(CHECK_BANK_ODB) tests/cases/scan_cut.tcl
	mkdir -p $(@D)
	CASE_INPUT=$< CASE_OUTPUT=$@ $(CHECK_OPENROAD) tests/cases/scan_cut.tcl > $@.log

$(CHECK_OUT)/cases/scan_cut.v: $(CHECK_OUT)/cases/scan_cut.odb
	$(write_netlist)

check-scan-failure: $(CHECK_OUT)/cases/scan_cut.v
	! $(CHECK_SCAN) --level prf_bank --netlist $< --macros $(CHECK_MACROS) --work $(CHECK_OUT)/cases/scan_cut \
	  --report $(CHECK_OUT)/cases/scan_cut.rpt > $(CHECK_OUT)/cases/scan_cut.log 2>&1
	grep -q '^FAIL flush prf_bank: chain 3 not flushed, the others at [0-9]' $(CHECK_OUT)/cases/scan_cut.log
	grep -q '^prf_bank_scan_chains_flushed 7$$' $(CHECK_OUT)/cases/scan_cut.rpt
	! $(CHECK_SCAN) --level prf_bank --netlist $(CHECK_OUT)/cases/missing.v --work $(CHECK_OUT)/cases/scan_missing \
	  --report $(CHECK_OUT)/cases/scan_missing.rpt > $(CHECK_OUT)/cases/scan_missing.log 2>&1
	grep -q '^FAIL check: FileNotFoundError' $(CHECK_OUT)/cases/scan_missing.log
	@cat $(CHECK_OUT)/cases/scan_cut.log
	@echo "check-scan-failure: the check failed as expected"

# Four-state reset
# designs/prf_top.json lists the patched copy of make eco-source, which is
# brought up to date first.
CHECK_XPROP_RTL := build/eco/src/rtl
CHECK_XPROP = python3 scripts/check_reset_xprop.py --design designs/prf_top.json --macros $(CHECK_MACROS) \
  --liberty $(CHECK_PLATFORM)/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
  --cell-models $(CHECK_PLATFORM)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v --bench scripts/check_reset_bench.sv \
  --listed-rtl $(CHECK_XPROP_RTL)

check-xprop:
	$(MAKE) -f flow/eco.mk eco-source
	mkdir -p $(CHECK_OUT)/xprop
	$(CHECK_XPROP) --work $(CHECK_OUT)/xprop/prf_top --report $(CHECK_OUT)/xprop/prf_top.rpt 2>&1 \
	  | tee $(CHECK_OUT)/xprop/prf_top.log

check-xprop-failure:
	$(MAKE) -f flow/eco.mk eco-source
	rm -rf $(CHECK_OUT)/cases/rtl_reset_removed
	mkdir -p $(CHECK_OUT)/cases
	cp -r $(CHECK_XPROP_RTL) $(CHECK_OUT)/cases/rtl_reset_removed
	sed -i -f tests/cases/reset_removed.sed $(CHECK_OUT)/cases/rtl_reset_removed/prf_top_return.sv
	! cmp -s $(CHECK_XPROP_RTL)/prf_top_return.sv $(CHECK_OUT)/cases/rtl_reset_removed/prf_top_return.sv
	! $(CHECK_XPROP) --rtl-dir $(CHECK_OUT)/cases/rtl_reset_removed --work $(CHECK_OUT)/cases/xprop_reset_removed \
	  --report $(CHECK_OUT)/cases/xprop_reset_removed.rpt > $(CHECK_OUT)/cases/xprop_reset_removed.log 2>&1
	grep -q '^FAIL known rr_valid: X or Z' $(CHECK_OUT)/cases/xprop_reset_removed.log
	! $(CHECK_XPROP) --rtl-dir $(CHECK_OUT)/cases/missing --work $(CHECK_OUT)/cases/xprop_missing \
	  --report $(CHECK_OUT)/cases/xprop_missing.rpt > $(CHECK_OUT)/cases/xprop_missing.log 2>&1
	grep -q '^FAIL inputs: missing' $(CHECK_OUT)/cases/xprop_missing.log
	@cat $(CHECK_OUT)/cases/xprop_reset_removed.log
	@echo "check-xprop-failure: the check failed as expected"

# Physical figures
# The SLVT limit is the specification's, in percent of the standard cells.
CHECK_MAX_SLVT := 28
CHECK_PHYSICAL = openroad -no_init -no_splash -python -exit scripts/check_physical.py --config flow/prf_top/config.mk \
  --max-slvt $(CHECK_MAX_SLVT) --bank-place-odb $(CHECK_BANK_PLACE_ODB) --rename-place-odb $(CHECK_RENAME_PLACE_ODB)

check-physical:
	mkdir -p $(CHECK_OUT)/physical
	$(CHECK_PHYSICAL) --bank-odb $(CHECK_BANK_ODB) --rename-odb $(CHECK_RENAME_ODB) --top-odb $(CHECK_TOP_ODB) \
	  --report $(CHECK_OUT)/physical/physical.rpt 2>&1 | tee $(CHECK_OUT)/physical/physical.log

# The top's faults are those of the floorplan check's case.
check-physical-failure: $(CHECK_BANK_ODB) $(CHECK_TOP_ODB)
	mkdir -p $(CHECK_OUT)/cases
	CASE_INPUT=$(CHECK_BANK_ODB) CASE_OUTPUT=$(CHECK_OUT)/cases/slvt_swap.odb \
	  $(CHECK_OPENROAD) tests/cases/slvt_swap.tcl > $(CHECK_OUT)/cases/slvt_swap.odb.log
	CASE_INPUT=$(CHECK_TOP_ODB) CASE_OUTPUT=$(CHECK_OUT)/cases/floorplan_bad.odb \
	  $(CHECK_OPENROAD) tests/cases/floorplan_bad.tcl > $(CHECK_OUT)/cases/floorplan_bad.odb.log
	! $(CHECK_PHYSICAL) --bank-odb $(CHECK_OUT)/cases/slvt_swap.odb --rename-odb $(CHECK_RENAME_ODB) \
	  --top-odb $(CHECK_OUT)/cases/floorplan_bad.odb --report $(CHECK_OUT)/cases/physical_bad.rpt \
	  > $(CHECK_OUT)/cases/physical_bad.log 2>&1
	grep -q '^FAIL slvt prf_bank: ' $(CHECK_OUT)/cases/physical_bad.log
	grep -q '^FAIL channels: .*u_bank2-u_bank3 16' $(CHECK_OUT)/cases/physical_bad.log
	grep -q '^PASS slvt prf_rename: ' $(CHECK_OUT)/cases/physical_bad.log
	! $(CHECK_PHYSICAL) --bank-odb $(CHECK_OUT)/cases/missing.odb --rename-odb $(CHECK_RENAME_ODB) \
	  --top-odb $(CHECK_TOP_ODB) --report $(CHECK_OUT)/cases/physical_missing.rpt \
	  > $(CHECK_OUT)/cases/physical_missing.log 2>&1
	grep -q '^FAIL check: FileNotFoundError' $(CHECK_OUT)/cases/physical_missing.log
	@cat $(CHECK_OUT)/cases/physical_bad.log
	@echo "check-physical-failure: the check failed as expected"

# Clock trees, one session a corner
CHECK_CORNERS := SS FF
CHECK_CLOCKS = PRF_ROOT=$(CURDIR) PLATFORM_DIR=$(CHECK_PLATFORM) $(CHECK_OPENROAD) scripts/check_clock_tree.tcl
CHECK_CLOCK_LEVELS := prf_bank prf_rename
CHECK_CLOCK_RUNS := $(foreach level,$(CHECK_CLOCK_LEVELS),$(foreach corner,$(CHECK_CORNERS),check-clocks-$(level)-$(corner)))
CHECK_FLAT_CLOCK_RUNS := $(foreach corner,$(CHECK_CORNERS),check-clocks-flat-$(corner))

.PHONY: $(CHECK_CLOCK_RUNS) $(CHECK_FLAT_CLOCK_RUNS)
check-clocks: $(CHECK_CLOCK_RUNS) $(CHECK_FLAT_CLOCK_RUNS)

CHECK_ODB_prf_bank = $(CHECK_BANK_ODB)
CHECK_ODB_prf_rename = $(CHECK_RENAME_ODB)

# check-clocks-LEVEL-CORNER, with the SPEF that the level's final stage wrote
$(CHECK_CLOCK_RUNS): check-clocks-%:
	mkdir -p $(CHECK_OUT)/clocks
	CLOCK_LEVEL=$(firstword $(subst -, ,$*)) CLOCK_CORNER=$(lastword $(subst -, ,$*)) \
	  CLOCK_ODB=$(CHECK_ODB_$(firstword $(subst -, ,$*))) CLOCK_SPEF=$(CHECK_ODB_$(firstword $(subst -, ,$*)):.odb=.spef) \
	  CLOCK_SDC=constraints/$(firstword $(subst -, ,$*)).func.sdc CLOCK_REPORT=$(CHECK_OUT)/clocks/$*.rpt \
	  $(CHECK_CLOCKS) > $(CHECK_OUT)/clocks/$*.log 2>&1 || { grep -E '^(PASS|FAIL|CLOCK)' $(CHECK_OUT)/clocks/$*.log; false; }
	grep -E '^(PASS|FAIL|flops|macros|CLOCK)' $(CHECK_OUT)/clocks/$*.log

# The whole design flat: the final netlists in sta, each partition's SPEF
# under its instance paths, the top's functional constraints
CHECK_STA := sta -no_init -no_splash -threads 4 -exit
CHECK_FLAT_SPEF = $(CHECK_TOP_ODB:.odb=.spef) $(foreach bank,0 1 2 3,u_bank$(bank)=$(CHECK_BANK_ODB:.odb=.spef)) \
  u_rename=$(CHECK_RENAME_ODB:.odb=.spef)
$(CHECK_FLAT_CLOCK_RUNS): check-clocks-flat-%: $(CHECK_OUT)/netlists/prf_top.v $(CHECK_OUT)/netlists/prf_bank.v \
  $(CHECK_OUT)/netlists/prf_rename.v
	mkdir -p $(CHECK_OUT)/clocks
	CLOCK_LEVEL=flat CLOCK_CORNER=$* CLOCK_TOP=prf_top CLOCK_NETLISTS="$^" CLOCK_SPEF="$(CHECK_FLAT_SPEF)" \
	  CLOCK_SDC=constraints/prf_top.func.sdc CLOCK_REPORT=$(CHECK_OUT)/clocks/flat-$*.rpt \
	  PRF_ROOT=$(CURDIR) PLATFORM_DIR=$(CHECK_PLATFORM) $(CHECK_STA) scripts/check_clock_tree.tcl \
	  > $(CHECK_OUT)/clocks/flat-$*.log 2>&1 || { grep -E '^(PASS|FAIL|CLOCK)' $(CHECK_OUT)/clocks/flat-$*.log; false; }
	grep -E '^(PASS|FAIL|flops|macros|CLOCK)' $(CHECK_OUT)/clocks/flat-$*.log

check-clocks-failure: $(CHECK_BANK_ODB)
	mkdir -p $(CHECK_OUT)/cases
	CASE_INPUT=$(CHECK_BANK_ODB) CASE_OUTPUT=$(CHECK_OUT)/cases/clock_cut.odb \
	  $(CHECK_OPENROAD) tests/cases/clock_cut.tcl > $(CHECK_OUT)/cases/clock_cut.odb.log
	! CLOCK_LEVEL=prf_bank CLOCK_CORNER=SS CLOCK_ODB=$(CHECK_OUT)/cases/clock_cut.odb \
	  CLOCK_SPEF=$(CHECK_BANK_ODB:.odb=.spef) CLOCK_SDC=constraints/prf_bank.func.sdc \
	  CLOCK_REPORT=$(CHECK_OUT)/cases/clock_cut.rpt $(CHECK_CLOCKS) > $(CHECK_OUT)/cases/clock_cut.log 2>&1
	grep -q '^FAIL sinks prf_bank_ss: 1 of [0-9]* clock pins without a clock arrival' $(CHECK_OUT)/cases/clock_cut.log
	! CLOCK_LEVEL=prf_bank CLOCK_CORNER=SS CLOCK_ODB=$(CHECK_BANK_ODB) CLOCK_SPEF=$(CHECK_OUT)/cases/missing.spef \
	  CLOCK_SDC=constraints/prf_bank.func.sdc CLOCK_REPORT=$(CHECK_OUT)/cases/clock_missing.rpt \
	  $(CHECK_CLOCKS) > $(CHECK_OUT)/cases/clock_missing.log 2>&1
	grep -q '^FAIL check: ' $(CHECK_OUT)/cases/clock_missing.log
	@grep -E '^(PASS|FAIL|CLOCK)' $(CHECK_OUT)/cases/clock_cut.log
	@echo "check-clocks-failure: the check failed as expected"

# Mutant survivors
# The top's control mutant that holds write_enable[11] of the map write logic
# high survives every run. Its mask is all zero whenever the design leaves the
# enable low, so the macro's row keeps its value, and a SAT proof on the
# written row and every other output shows that. The failure case holds the
# same enable low instead, which the proof must reject on the row alone.
SURVIVOR_OUT := $(CHECK_OUT)/survivors
SURVIVOR_RTL := rtl/prf_rename_map_write.sv
SURVIVOR_PROOF = yosys -p "read_slang $(SURVIVOR_RTL) $(1) tests/cases/map_write_survivor.sv --top map_write_survivor; \
  proc; flatten; opt; sat -prove same 1 -verify"

define survivor_mutant
	mkdir -p $(SURVIVOR_OUT)
	python3 -c 'import sys; text = open(sys.argv[1]).read(); \
	  end = "      end\n    end\n  end\n\nendmodule"; assert text.count(end) == 1, "no end of the write loop"; \
	  text = text.replace("module prf_rename_map_write (", "module prf_rename_map_write_mutant ("); \
	  open(sys.argv[2], "w").write(text.replace(end, "      end\n    end\n    " + sys.argv[3] + "\n  end\n\nendmodule"))' \
	  $(SURVIVOR_RTL) $(SURVIVOR_OUT)/$(1).sv "$(2)"
endef

check-survivors:
	$(call survivor_mutant,enable_held,write_enable[11] = 1'b1;)
	$(call SURVIVOR_PROOF,$(SURVIVOR_OUT)/enable_held.sv) > $(SURVIVOR_OUT)/enable_held.log 2>&1
	grep -q 'SAT proof finished - no model found: SUCCESS!' $(SURVIVOR_OUT)/enable_held.log
	echo "SURVIVOR PASS write_enable[11] held high: no input changes macro 11 or any other output"

check-survivors-failure:
	$(call survivor_mutant,enable_low,write_enable[11] = 1'b0;)
	! $(call SURVIVOR_PROOF,$(SURVIVOR_OUT)/enable_low.sv) > $(SURVIVOR_OUT)/enable_low.log 2>&1
	grep -q 'proof did fail' $(SURVIVOR_OUT)/enable_low.log
	echo "check-survivors-failure: the proof failed as expected"

# Writeback lanes
# A k-induction proof on prf_top_writeback with its gated clocks, and the
# reached cases of the harness. Each failure case is a mutant copy, which must
# fail at the property named. sby stops an engine after 240 s and the shell
# after 300 s, and either makes the target fail.
LANES_OUT := $(CHECK_OUT)/lanes
LANES_RTL := rtl/prf_top_writeback.sv
LANES_STEPS := $(shell sed -n 's/^prove: depth //p' tests/cases/writeback_lanes.sby)
LANES_COVERS := $(shell grep -c ': cover ' tests/cases/writeback_lanes.sv)
LANES_PROOF = timeout 300 sby -j 2 -f -d $(LANES_OUT)/$(1) tests/cases/writeback_lanes.sby $(1) > $(LANES_OUT)/$(1).log 2>&1

define lanes_mutant
	mkdir -p $(LANES_OUT)/rtl_$(1)
	sed -f tests/cases/writeback_$(1).sed $(LANES_RTL) > $(LANES_OUT)/rtl_$(1)/prf_top_writeback.sv
	! cmp -s $(LANES_RTL) $(LANES_OUT)/rtl_$(1)/prf_top_writeback.sv
	! $(call LANES_PROOF,$(1))
	grep -q 'DONE (FAIL, rc=2)' $(LANES_OUT)/$(1).log
	grep -q 'failed assertion writeback_lanes_clock\.u_lanes\..*$(2) at ' $(LANES_OUT)/$(1).log
	grep 'failed assertion' $(LANES_OUT)/$(1).log | sed 's/.*failed assertion writeback_lanes_clock\.u_lanes\.//' | sort -u
endef

check-lanes:
	mkdir -p $(LANES_OUT)
	$(call LANES_PROOF,prove)
	grep -q 'successful proof by k-induction' $(LANES_OUT)/prove.log
	grep -q 'DONE (PASS, rc=0)' $(LANES_OUT)/prove.log
	$(call LANES_PROOF,cover)
	grep -q 'DONE (PASS, rc=0)' $(LANES_OUT)/cover.log
	grep -o 'Reached cover statement in step [0-9]* at .*' $(LANES_OUT)/cover.log | sort -u > $(LANES_OUT)/covers.txt
	test $$(wc -l < $(LANES_OUT)/covers.txt) -eq $(LANES_COVERS)
	{ echo "lanes_induction_cycles $$(($(LANES_STEPS) / 2))"; echo "lanes_covers_reached $(LANES_COVERS)"; \
	  sed -n 's/.*summary: Elapsed clock time.*(\([0-9]*\))$$/lanes_prove_seconds \1/p' $(LANES_OUT)/prove.log; \
	  sed -n 's/.*summary: Elapsed clock time.*(\([0-9]*\))$$/lanes_cover_seconds \1/p' $(LANES_OUT)/cover.log; \
	  } > $(LANES_OUT)/lanes.rpt
	cat $(LANES_OUT)/lanes.rpt
	echo "PASS lanes proof: delivery, bank writes, waiting and order, unbounded by k-induction at $$(($(LANES_STEPS) / 2)) cycles"
	echo "PASS lanes covers: $(LANES_COVERS) of $(LANES_COVERS) reached"

check-lanes-failure:
	$(call lanes_mutant,stopped_lanes,gen_track\[[01]\]\.delivered)
	$(call lanes_mutant,fixed_turn,gen_wait\[1\]\.waits_one_edge)
	echo "check-lanes-failure: the proof failed as expected"
