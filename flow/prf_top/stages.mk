# Top level through ORFS synthesis and the own stages.
# Run from the repository root: make -f flow/prf_top/stages.mk place
SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c

PRF_ROOT := $(CURDIR)
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
NUM_CORES ?= 4
LEVEL := prf_top

# Stand-in abstracts (make top-placeholders) build in a folder of their own.
ifeq ($(TOP_PLACEHOLDERS),1)
PRF_BANK_LEF := $(PRF_ROOT)/build/prf_top/placeholder/prf_bank.lef
PRF_RENAME_LEF := $(PRF_ROOT)/build/prf_top/placeholder/prf_rename.lef
OUT ?= build/prf_top/placeholder_flow
endif

# The copied partition views give the slow corner's timing to both corners,
# so the fast corner's figures at the partitions' pins mean nothing.
ifeq ($(TOP_PARTITION_VIEWS),1)
PRF_BANK_LEF := $(PRF_ROOT)/build/prf_top/partitions/prf_bank.lef
PRF_RENAME_LEF := $(PRF_ROOT)/build/prf_top/partitions/prf_rename.lef
PRF_BANK_LIB := $(PRF_ROOT)/build/prf_top/partitions/prf_bank_slow.lib
PRF_RENAME_LIB := $(PRF_ROOT)/build/prf_top/partitions/prf_rename_slow.lib
endif

ifeq ($(TOP_RTL_SNAPSHOT),1)
TOP_RTL := $(PRF_ROOT)/build/prf_top/rtl_snapshot
endif

include flow/prf_top/config.mk

OUT ?= build/prf_top
ORFS_RESULTS := $(OUT)/orfs/results/asap7/$(DESIGN_NICKNAME)/base
ORFS_REPORTS := $(OUT)/orfs/reports/asap7/$(DESIGN_NICKNAME)/base

# Yosys maps every flop to DFFHQx4 otherwise, which has no scan twin. The
# platform sets this list with '=', so it has to come on the command line.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

export PRF_ROOT FLOW_HOME PLATFORM_DIR NUM_CORES LEVEL
export FLOW_OUT := $(abspath $(OUT))
export FLOW_COMMON := $(PRF_ROOT)/flow/common
export FLOW_LEVEL_DIR := $(PRF_ROOT)/flow/prf_top

OPENROAD := openroad -threads $(NUM_CORES) -no_init -exit

.PHONY: synth floorplan blocks pins pdn global_place place congestion picture check check-failure FORCE
synth: $(OUT)/synth.v
floorplan: $(OUT)/floorplan.odb
blocks: $(OUT)/blocks.odb
pins: $(OUT)/pins.odb
pdn: $(OUT)/pdn.odb
global_place: $(OUT)/global_place.odb
place: $(OUT)/place.odb
congestion: $(OUT)/congestion_place.rpt

# Content hashes: a stage runs again only when the content of one of its
# inputs or settings changed, never for a new date alone.
SETTINGS = $(foreach name,$(sort $(filter $(1),$(.VARIABLES))),$(name)=$($(name)))
STAGE_SETTINGS := TOP_% PLACE_% MIN_ROUTING% MAX_ROUTING% ASAP7_USE_VT ADDITIONAL_%
SYNTH_SETTINGS := VERILOG_FILES SYNTH_% ASAP7_USE_VT CORNER ADDER_MAP_FILE
define hash_inputs
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(call SETTINGS,$(2))'; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "prf_top: $(@F) changed"; fi
endef

# Synthesis
$(OUT)/synth.hash: FORCE
	$(call hash_inputs,$(VERILOG_FILES) $(SDC_FILE),$(SYNTH_SETTINGS))

$(OUT)/synth.v: $(OUT)/synth.hash
	rm -rf $(ORFS_RESULTS) $(ORFS_REPORTS)
	$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(PRF_ROOT)/flow/prf_top/config.mk \
	  WORK_HOME=$(abspath $(OUT))/orfs NUM_CORES=$(NUM_CORES) \
	  DONT_USE_CELLS='$(SYNTH_DONT_USE)' do-yosys-canonicalize do-yosys
	@# The partitions' parameters stay on their black-box instances, which
	@# OpenROAD's netlist reader does not take. They are not overridden.
	perl -0pe 's/\b(prf_bank|prf_rename) #\(.*?\)\s*(u_\w+) \(/$$1 $$2 (/gs' \
	  $(ORFS_RESULTS)/1_2_yosys.v > $@
	cp $(ORFS_REPORTS)/synth_stat.txt $(OUT)/synth_stat.txt

# Own stages, each from the database of the one before
OPEN_TCL := flow/common/open.tcl
STAGE_INPUTS_floorplan := $(OUT)/synth.v flow/prf_top/floorplan.tcl flow/common/scan.tcl $(ADDITIONAL_LEFS)
STAGE_INPUTS_blocks := $(OUT)/floorplan.odb flow/prf_top/blocks.tcl
STAGE_INPUTS_pins := $(OUT)/blocks.odb flow/prf_top/pins.tcl $(TOP_PIN_TABLE)
STAGE_INPUTS_pdn := $(OUT)/pins.odb flow/prf_top/pdn.tcl
STAGE_INPUTS_global_place := $(OUT)/pdn.odb flow/prf_top/global_place.tcl flow/prf_top/stitch.tcl
STAGE_INPUTS_place := $(OUT)/global_place.odb flow/prf_top/place.tcl $(SDC_FILE)
STAGE_INPUTS_congestion := $(OUT)/place.odb flow/prf_top/congestion.tcl

$(OUT)/%.hash: FORCE
	$(call hash_inputs,$(STAGE_INPUTS_$*) $(OPEN_TCL),$(STAGE_SETTINGS))

$(OUT)/floorplan.hash: $(OUT)/synth.v
$(OUT)/blocks.hash: $(OUT)/floorplan.odb
$(OUT)/pins.hash: $(OUT)/blocks.odb
$(OUT)/pdn.hash: $(OUT)/pins.odb
$(OUT)/global_place.hash: $(OUT)/pdn.odb
$(OUT)/place.hash: $(OUT)/global_place.odb
$(OUT)/congestion.hash: $(OUT)/place.odb

$(OUT)/%.odb: $(OUT)/%.hash
	$(OPENROAD) -log $(OUT)/$*.log flow/prf_top/$*.tcl

$(OUT)/congestion_place.rpt: $(OUT)/congestion.hash
	$(OPENROAD) -log $(OUT)/congestion.log flow/prf_top/congestion.tcl

# Picture of the placed top for the plan, drawn large so that the cells
# show, then reduced to a small palette image
picture: $(OUT)/place.odb
	mkdir -p $(OUT)/xdg doc/images
	chmod 700 $(OUT)/xdg
	QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=$(abspath $(OUT))/xdg FLOW_IMAGE=$(OUT)/placed.png \
	  $(OPENROAD) -log $(OUT)/picture.log flow/prf_top/picture.tcl
	convert $(OUT)/placed.png -strip -resize 800x -colors 32 png8:doc/images/prf_top_placed.png

# Floorplan check of the placed top and the partitions' placed databases
TOP_BANK_ODB ?= build/flow/prf_bank/place.odb
TOP_RENAME_ODB ?= build/flow/prf_rename/place.odb
CHECK_FLOORPLAN = openroad -no_init -no_splash -python -exit scripts/check_floorplan.py \
  --config flow/prf_top/config.mk --pins $(TOP_PIN_TABLE) \
  --bank-odb $(TOP_BANK_ODB) --rename-odb $(TOP_RENAME_ODB)

check: $(OUT)/place.odb
	$(CHECK_FLOORPLAN) --odb $(OUT)/place.odb 2>&1 | tee $(OUT)/check_floorplan.log

# The check on a faulty database and on a missing one must fail, and for
# the faults that were put in.
check-failure: $(OUT)/place.odb
	@mkdir -p $(OUT)/cases
	CASE_INPUT=$(OUT)/place.odb CASE_OUTPUT=$(OUT)/cases/bad.odb \
	  openroad -no_init -no_splash -exit tests/cases/floorplan_bad.tcl > $(OUT)/cases/bad_make.log
	! $(CHECK_FLOORPLAN) --odb $(OUT)/cases/bad.odb > $(OUT)/cases/bad.log 2>&1
	grep -q '^FAIL orientation prf_top: u_bank1 R90' $(OUT)/cases/bad.log
	grep -q '^FAIL arrangement: .*u_bank1 R90' $(OUT)/cases/bad.log
	grep -q '^FAIL channels: .*u_bank2-u_bank3 16' $(OUT)/cases/bad.log
	grep -q '^FAIL pin order N: position 0: rr0_data\[1\]' $(OUT)/cases/bad.log
	grep -q '^FLOORPLAN CHECK FAIL' $(OUT)/cases/bad.log
	! $(CHECK_FLOORPLAN) --odb $(OUT)/cases/missing.odb > $(OUT)/cases/missing.log 2>&1
	grep -q '^FAIL inputs: cannot read' $(OUT)/cases/missing.log
	@cat $(OUT)/cases/bad.log
	@echo "check-failure: the check failed as expected"

FORCE:
