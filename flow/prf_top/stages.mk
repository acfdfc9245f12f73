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

# Copied partition views. open.tcl reads ADDITIONAL_LIBS into every corner,
# so the timing views stay out of it and partition_views.tcl reads each
# corner's own.
ifeq ($(TOP_PARTITION_VIEWS),1)
TOP_VIEW_DIR := $(PRF_ROOT)/build/prf_top/partitions
PRF_BANK_LEF := $(TOP_VIEW_DIR)/prf_bank.lef
PRF_RENAME_LEF := $(TOP_VIEW_DIR)/prf_rename.lef
TOP_SLOW_VIEWS := $(TOP_VIEW_DIR)/prf_bank_slow.lib $(TOP_VIEW_DIR)/prf_rename_slow.lib
TOP_FAST_VIEWS := $(TOP_VIEW_DIR)/prf_bank_fast.lib $(TOP_VIEW_DIR)/prf_rename_fast.lib
TOP_PARTITION_GDS := $(TOP_VIEW_DIR)/prf_bank.gds $(TOP_VIEW_DIR)/prf_rename.gds
endif
TOP_PARTITION_GDS ?= $(PRF_ROOT)/build/eco/prf_bank/final.gds $(PRF_ROOT)/build/flow/prf_rename/final.gds
export TOP_SLOW_VIEWS TOP_FAST_VIEWS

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

.PHONY: synth floorplan blocks pins pdn global_place place congestion picture check check-failure \
  cts groute route eco final gds image FORCE
synth: $(OUT)/synth.v
floorplan: $(OUT)/floorplan.odb
blocks: $(OUT)/blocks.odb
pins: $(OUT)/pins.odb
pdn: $(OUT)/pdn.odb
global_place: $(OUT)/global_place.odb
place: $(OUT)/place.odb
congestion: $(OUT)/congestion_place.rpt
cts: $(OUT)/cts.odb
groute: $(OUT)/groute.odb
route: $(OUT)/route.odb
eco: $(OUT)/eco.odb
final: $(OUT)/final.odb
gds: $(OUT)/final.gds
image: doc/images/prf_top_routed.png

# A stage that stops half way leaves no database behind.
.DELETE_ON_ERROR:

# Routing
export TOP_ROUTE_ADJUSTMENT ?= 0.25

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
	@# -j1: under a parallel make the jobserver reaches ORFS, which runs
	@# do-yosys before do-yosys-canonicalize has written its RTLIL.
	$(MAKE) -j1 -C $(FLOW_HOME) DESIGN_CONFIG=$(PRF_ROOT)/flow/prf_top/config.mk \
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
STAGE_INPUTS_global_place := $(OUT)/pdn.odb flow/prf_top/global_place.tcl flow/prf_top/groups.tcl \
  flow/prf_top/clone_gates.tcl flow/prf_top/stitch.tcl flow/prf_top/strap_blockages.tcl
VIEW_INPUTS := flow/prf_top/partition_views.tcl $(TOP_SLOW_VIEWS) $(TOP_FAST_VIEWS)
STAGE_INPUTS_place := $(OUT)/global_place.odb flow/prf_top/place.tcl flow/prf_top/groups.tcl flow/prf_top/move_out.tcl $(SDC_FILE) \
  $(VIEW_INPUTS)
STAGE_INPUTS_congestion := $(OUT)/place.odb flow/prf_top/congestion.tcl
REPAIR_INPUTS := flow/prf_top/move_out.tcl flow/prf_top/repair.tcl flow/common/place_setup.tcl $(SDC_FILE) \
  $(VIEW_INPUTS)
STAGE_INPUTS_cts := $(OUT)/place.odb flow/prf_top/cts.tcl flow/prf_top/clock_report.tcl flow/prf_top/balance.tcl \
  flow/prf_top/strap_blockages.tcl \
  flow/prf_top/groups.tcl flow/prf_top/split_clock.tcl \
  $(REPAIR_INPUTS)
STAGE_INPUTS_groute := $(OUT)/cts.odb flow/prf_top/groute.tcl flow/prf_top/strap_blockages.tcl $(REPAIR_INPUTS)
STAGE_INPUTS_route := $(OUT)/groute.odb flow/prf_top/route.tcl flow/common/route.tcl
STAGE_INPUTS_eco := $(OUT)/route.odb flow/prf_top/eco_extract.tcl flow/prf_top/eco.tcl flow/prf_top/eco_route.tcl \
  flow/prf_top/extracted.tcl flow/common/slew_nets.tcl \
  flow/prf_top/strap_blockages.tcl \
  flow/common/eco_nets.tcl $(REPAIR_INPUTS)
STAGE_INPUTS_final := $(OUT)/eco.odb flow/prf_top/final.tcl flow/prf_top/clock_report.tcl \
  flow/prf_top/repair.tcl flow/prf_top/swap.tcl flow/common/vt_swap.tcl flow/common/slew_nets.tcl \
  flow/prf_top/patch.tcl flow/prf_top/patch_margins.tcl flow/prf_top/groups.tcl \
  flow/prf_top/patch_route.tcl flow/prf_top/extracted.tcl flow/common/eco_nets.tcl flow/common/place_setup.tcl \
  flow/prf_top/move_out.tcl flow/prf_top/strap_blockages.tcl \
  $(SDC_FILE) $(VIEW_INPUTS)
STAGE_INPUTS_gds := $(OUT)/final.odb $(TOP_PARTITION_GDS) $(ADDITIONAL_LEFS)
STAGE_INPUTS_image := $(OUT)/final.odb flow/prf_top/picture.tcl

$(OUT)/%.hash: FORCE
	$(call hash_inputs,$(STAGE_INPUTS_$*) $(OPEN_TCL),$(STAGE_SETTINGS))

$(OUT)/floorplan.hash: $(OUT)/synth.v
$(OUT)/blocks.hash: $(OUT)/floorplan.odb
$(OUT)/pins.hash: $(OUT)/blocks.odb
$(OUT)/pdn.hash: $(OUT)/pins.odb
$(OUT)/global_place.hash: $(OUT)/pdn.odb
$(OUT)/place.hash: $(OUT)/global_place.odb
$(OUT)/congestion.hash: $(OUT)/place.odb
$(OUT)/cts.hash: $(OUT)/place.odb
$(OUT)/groute.hash: $(OUT)/cts.odb
$(OUT)/route.hash: $(OUT)/groute.odb
$(OUT)/eco.hash: $(OUT)/route.odb
$(OUT)/final.hash: $(OUT)/eco.odb
$(OUT)/gds.hash $(OUT)/image.hash: $(OUT)/final.odb

$(OUT)/%.odb: $(OUT)/%.hash
	$(OPENROAD) -log $(OUT)/$*.log flow/prf_top/$*.tcl

# The ECO stage repairs in one session and routes in another
$(OUT)/eco.odb: $(OUT)/eco.hash
	$(OPENROAD) -log $(OUT)/eco_extract.log flow/prf_top/eco_extract.tcl
	$(OPENROAD) -log $(OUT)/eco.log flow/prf_top/eco.tcl
	@# A top that meets timing as routed leaves no eco_repaired.odb: eco.tcl
	@# copies the routed database through.
	if [ -f $(OUT)/eco_repaired.odb ]; then $(OPENROAD) -log $(OUT)/eco_route.log flow/prf_top/eco_route.tcl; fi

# The final stage: threshold-voltage swaps that a session of its own finds
# on extracted parasitics, the last repairs as an ECO on the routed top
# (patch.tcl, with its route in a session of its own), and swaps again for
# what the patch's route changed
$(OUT)/final.odb: $(OUT)/final.hash
	rm -f $(OUT)/vt_swaps.tsv $(OUT)/vt_swaps_patch.tsv $(OUT)/patch_changed.txt
	$(OPENROAD) -log $(OUT)/swap.log flow/prf_top/swap.tcl
	$(OPENROAD) -log $(OUT)/patch.log flow/prf_top/patch.tcl
	$(OPENROAD) -log $(OUT)/patch_route.log flow/prf_top/patch_route.tcl
	SWAP_STAGE=patch $(OPENROAD) -log $(OUT)/swap_patch.log flow/prf_top/swap.tcl
	$(OPENROAD) -log $(OUT)/final.log flow/prf_top/final.tcl

$(OUT)/congestion_place.rpt: $(OUT)/congestion.hash
	$(OPENROAD) -log $(OUT)/congestion.log flow/prf_top/congestion.tcl

# Fill and detailed route as in the partitions, the router stopped early
$(OUT)/route.odb: $(OUT)/route.hash
	$(OPENROAD) -log $(OUT)/route.log flow/prf_top/route.tcl

# GDS, with the partitions' layouts merged
include flow/common/gds.mk

$(OUT)/final.gds: $(OUT)/gds.hash
	$(call stream_gds,$(TOP_PARTITION_GDS))

# Picture of the routed top, without the power grid, reduced to a small
# palette image with the metadata (dates) stripped
doc/images/prf_top_routed.png: $(OUT)/image.hash
	mkdir -p $(@D) $(OUT)/xdg
	chmod 700 $(OUT)/xdg
	QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=$(abspath $(OUT))/xdg TOP_PICTURE_STAGE=final \
	  FLOW_IMAGE=$(OUT)/routed.png $(OPENROAD) -log $(OUT)/image.log flow/prf_top/picture.tcl
	convert $(OUT)/routed.png -strip -resize 800x -colors 32 png8:$@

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
	grep -q '^FAIL scan partitions: .*scan_in\[5\] to u_bank0/scan_in\[5\]' $(OUT)/cases/bad.log
	grep -q '^FLOORPLAN CHECK FAIL' $(OUT)/cases/bad.log
	! $(CHECK_FLOORPLAN) --odb $(OUT)/cases/missing.odb > $(OUT)/cases/missing.log 2>&1
	grep -q '^FAIL inputs: cannot read' $(OUT)/cases/missing.log
	mkdir -p $(OUT)/cases/flow/prf_top $(OUT)/cases/flow/prf_bank $(OUT)/cases/flow/prf_rename
	cp flow/prf_top/config.mk $(OUT)/cases/flow/prf_top/config.mk
	cp flow/prf_rename/config.mk $(OUT)/cases/flow/prf_rename/config.mk
	sed 's/^export DIE_AREA = .*/export DIE_AREA = 0 0 109.998 180.0/' flow/prf_bank/config.mk \
	  > $(OUT)/cases/flow/prf_bank/config.mk
	! $(CHECK_FLOORPLAN) --odb $(OUT)/place.odb --config $(OUT)/cases/flow/prf_top/config.mk \
	  > $(OUT)/cases/outline.log 2>&1
	grep -q '^FAIL outline prf_bank: DIE_AREA built' $(OUT)/cases/outline.log
	@cat $(OUT)/cases/bad.log
	@echo "check-failure: the check failed as expected"

FORCE:
