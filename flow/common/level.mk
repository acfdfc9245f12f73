# One partition through ORFS synthesis and the own stages.
# Run from the repository root: make -f flow/common/level.mk LEVEL=prf_bank place
LEVEL ?= prf_bank
PRF_ROOT := $(CURDIR)
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
NUM_CORES ?= 4

include flow/$(LEVEL)/config.mk

# A variant (a sizing run, the CI job) builds in a folder of its own.
OUT := build/flow/$(LEVEL)$(if $(VARIANT),_$(VARIANT))
ORFS_RESULTS := $(OUT)/orfs/results/asap7/$(DESIGN_NICKNAME)/base
ORFS_REPORTS := $(OUT)/orfs/reports/asap7/$(DESIGN_NICKNAME)/base

# Yosys maps every flop to DFFHQx4 otherwise, which has no scan twin. The
# platform sets this list with '=', so it has to come on the command line.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

export PRF_ROOT FLOW_HOME PLATFORM_DIR NUM_CORES LEVEL
export FLOW_OUT := $(abspath $(OUT))
export FLOW_COMMON := $(PRF_ROOT)/flow/common
export FLOW_LEVEL_DIR := $(PRF_ROOT)/flow/$(LEVEL)

OPENROAD := openroad -threads $(NUM_CORES) -no_init -exit

.PHONY: synth floorplan macros pins pdn global place image views congestion check-global FORCE
synth: $(OUT)/synth.v
floorplan: $(OUT)/floorplan.odb
macros: $(OUT)/macros.odb
pins: $(OUT)/pins.odb
pdn: $(OUT)/pdn.odb
global: $(OUT)/global.odb
place: $(OUT)/place.odb
image: doc/images/$(LEVEL)_placed.png
VIEW_CORNERS := slow typical fast
views: $(OUT)/$(LEVEL).lef $(foreach corner,$(VIEW_CORNERS),$(OUT)/$(LEVEL)_$(corner).lib)

# A stage that stops half way leaves no database behind.
.DELETE_ON_ERROR:

# Content hashes: a stage runs again only when the content of one of its
# inputs changed, never for a new date alone.
define hash_inputs
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "$(LEVEL): $(@F) changed"; fi
endef

COMMON_TCL := flow/common/open.tcl flow/$(LEVEL)/config.mk

# Synthesis
# The two ORFS steps are run in order with -j1: do-yosys reads what
# do-yosys-canonicalize writes without depending on it, and under a
# parallel make it can start first and fail.
$(OUT)/synth.hash: FORCE
	$(call hash_inputs,$(VERILOG_FILES) $(SDC_FILE) flow/$(LEVEL)/config.mk,$(SYNTH_PARAMETERS) $(SYNTH_DONT_USE))

$(OUT)/synth.v: $(OUT)/synth.hash
	rm -rf $(ORFS_RESULTS) $(ORFS_REPORTS)
	$(MAKE) -j1 -C $(FLOW_HOME) DESIGN_CONFIG=$(PRF_ROOT)/flow/$(LEVEL)/config.mk \
	  WORK_HOME=$(abspath $(OUT))/orfs NUM_CORES=$(NUM_CORES) \
	  DONT_USE_CELLS='$(SYNTH_DONT_USE)' VERILOG_TOP_PARAMS='$(SYNTH_PARAMETERS)' \
	  do-yosys-canonicalize do-yosys
	cp $(ORFS_RESULTS)/1_2_yosys.v $@
	cp $(ORFS_REPORTS)/synth_stat.txt $(OUT)/synth_stat.txt

# Own stages, each from the database of the one before
STAGE_INPUTS_floorplan := $(OUT)/synth.v flow/common/floorplan.tcl flow/common/scan.tcl
STAGE_INPUTS_macros := $(OUT)/floorplan.odb flow/$(LEVEL)/macros.tcl
STAGE_INPUTS_pins := $(OUT)/macros.odb flow/$(LEVEL)/pins.tcl
STAGE_INPUTS_pdn := $(OUT)/pins.odb flow/common/pdn.tcl
STAGE_INPUTS_global := $(OUT)/pdn.odb flow/common/global.tcl flow/common/place_setup.tcl $(SDC_FILE)
STAGE_INPUTS_place := $(OUT)/global.odb flow/common/place.tcl flow/common/place_setup.tcl \
  flow/common/report.tcl $(SDC_FILE)
STAGE_INPUTS_image := $(OUT)/place.odb flow/common/image.tcl
STAGE_INPUTS_abstract := $(OUT)/place.odb flow/common/abstract.tcl
$(foreach corner,$(VIEW_CORNERS),$(eval STAGE_INPUTS_view_$(corner) := $(OUT)/place.odb \
  flow/common/views.tcl flow/common/place_setup.tcl $(SDC_FILE)))

$(OUT)/%.hash: FORCE
	$(call hash_inputs,$(STAGE_INPUTS_$*) $(COMMON_TCL))

$(OUT)/floorplan.hash: $(OUT)/synth.v
$(OUT)/macros.hash: $(OUT)/floorplan.odb
$(OUT)/pins.hash: $(OUT)/macros.odb
$(OUT)/pdn.hash: $(OUT)/pins.odb
$(OUT)/global.hash: $(OUT)/pdn.odb
$(OUT)/place.hash: $(OUT)/global.odb
$(OUT)/image.hash: $(OUT)/place.odb
$(OUT)/abstract.hash $(foreach corner,$(VIEW_CORNERS),$(OUT)/view_$(corner).hash): $(OUT)/place.odb

$(OUT)/floorplan.odb: $(OUT)/floorplan.hash
	$(OPENROAD) -log $(OUT)/floorplan.log flow/common/floorplan.tcl

$(OUT)/macros.odb: $(OUT)/macros.hash
	$(OPENROAD) -log $(OUT)/macros.log flow/$(LEVEL)/macros.tcl

$(OUT)/pins.odb: $(OUT)/pins.hash
	$(OPENROAD) -log $(OUT)/pins.log flow/$(LEVEL)/pins.tcl

$(OUT)/pdn.odb: $(OUT)/pdn.hash
	$(OPENROAD) -log $(OUT)/pdn.log flow/common/pdn.tcl

$(OUT)/global.odb: $(OUT)/global.hash
	$(OPENROAD) -log $(OUT)/global.log flow/common/global.tcl

$(OUT)/place.odb: $(OUT)/place.hash
	$(OPENROAD) -log $(OUT)/place.log flow/common/place.tcl

# Picture of the placed level for the documents, drawn large so that the
# cells show, then reduced to a small palette image. The metadata (dates)
# is stripped, so that one placement always gives the same file.
doc/images/$(LEVEL)_placed.png: $(OUT)/image.hash
	mkdir -p $(@D) $(OUT)/xdg
	chmod 700 $(OUT)/xdg
	QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=$(abspath $(OUT))/xdg FLOW_IMAGE=$(OUT)/placed.png \
	  $(OPENROAD) -log $(OUT)/image.log flow/common/image.tcl
	convert $(OUT)/placed.png -strip -resize 700x -colors 32 png8:$@

# Views for the top: the abstract, and a timing view for each corner in a
# session of its own
$(OUT)/$(LEVEL).lef: $(OUT)/abstract.hash
	$(OPENROAD) -log $(OUT)/abstract.log flow/common/abstract.tcl

$(OUT)/$(LEVEL)_%.lib: $(OUT)/view_%.hash
	VIEW_CORNER=$* $(OPENROAD) -log $(OUT)/view_$*.log flow/common/views.tcl

FORCE:

# Global route of the placed level for its overflow. The routed database
# is not written.
congestion: $(OUT)/place.odb flow/common/congestion.tcl
	$(OPENROAD) -log $(OUT)/congestion.log flow/common/congestion.tcl

# Checks of the global placement: constraints of both modes, endpoints,
# supplies and macros. Each mode is a session of its own.
check-global: $(OUT)/global.odb flow/common/check_global.tcl
	CHECK_MODE=shift $(OPENROAD) -log $(OUT)/check_shift.log flow/common/check_global.tcl
	CHECK_MODE=func $(OPENROAD) -log $(OUT)/check_func.log flow/common/check_global.tcl
