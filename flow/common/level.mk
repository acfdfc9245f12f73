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

.PHONY: synth floorplan macros pins pdn global place scan cts groute route repair final gds image routed-image views \
  congestion check-global FORCE
synth: $(OUT)/synth.v
floorplan: $(OUT)/floorplan.odb
macros: $(OUT)/macros.odb
pins: $(OUT)/pins.odb
pdn: $(OUT)/pdn.odb
global: $(OUT)/global.odb
place: $(OUT)/place.odb
scan: $(OUT)/scan.odb
cts: $(OUT)/cts.odb
groute: $(OUT)/groute.odb
route: $(OUT)/route.odb
repair: $(OUT)/repair.odb
final: $(OUT)/final.odb
gds: $(OUT)/final.gds
image: doc/images/$(LEVEL)_placed.png
routed-image: doc/images/$(LEVEL)_routed.png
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
STAGE_INPUTS_scan := $(OUT)/place.odb flow/common/scan_chains.tcl flow/common/place_setup.tcl $(SDC_FILE)
STAGE_INPUTS_cts := $(OUT)/scan.odb flow/common/cts.tcl flow/common/place_setup.tcl $(SDC_FILE)
STAGE_INPUTS_groute := $(OUT)/cts.odb flow/common/groute.tcl flow/common/place_setup.tcl $(SDC_FILE)
STAGE_INPUTS_route := $(OUT)/groute.odb flow/common/route.tcl
STAGE_INPUTS_repair := $(OUT)/route.odb flow/common/repair.tcl flow/common/slew_nets.tcl $(SDC_FILE)
STAGE_INPUTS_final := $(OUT)/repair.odb flow/common/final.tcl flow/common/swap.tcl flow/common/vt_swap.tcl \
  flow/common/slew_nets.tcl $(SDC_FILE)
STAGE_INPUTS_image := $(OUT)/place.odb flow/common/image.tcl
STAGE_INPUTS_routed_image := $(OUT)/final.odb flow/common/image.tcl
STAGE_INPUTS_abstract := $(OUT)/final.odb flow/common/abstract.tcl
$(foreach corner,$(VIEW_CORNERS),$(eval STAGE_INPUTS_view_$(corner) := $(OUT)/final.odb \
  flow/common/views.tcl $(SDC_FILE)))

$(OUT)/%.hash: FORCE
	$(call hash_inputs,$(STAGE_INPUTS_$*) $(COMMON_TCL))

$(OUT)/floorplan.hash: $(OUT)/synth.v
$(OUT)/macros.hash: $(OUT)/floorplan.odb
$(OUT)/pins.hash: $(OUT)/macros.odb
$(OUT)/pdn.hash: $(OUT)/pins.odb
$(OUT)/global.hash: $(OUT)/pdn.odb
$(OUT)/place.hash: $(OUT)/global.odb
$(OUT)/scan.hash: $(OUT)/place.odb
$(OUT)/cts.hash: $(OUT)/scan.odb
$(OUT)/groute.hash: $(OUT)/cts.odb
$(OUT)/route.hash: $(OUT)/groute.odb
$(OUT)/repair.hash: $(OUT)/route.odb
$(OUT)/final.hash: $(OUT)/repair.odb
$(OUT)/image.hash: $(OUT)/place.odb
$(OUT)/routed_image.hash: $(OUT)/final.odb
$(OUT)/abstract.hash $(foreach corner,$(VIEW_CORNERS),$(OUT)/view_$(corner).hash): $(OUT)/final.odb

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

$(OUT)/scan.odb: $(OUT)/scan.hash
	$(OPENROAD) -log $(OUT)/scan.log flow/common/scan_chains.tcl

$(OUT)/cts.odb: $(OUT)/cts.hash
	$(OPENROAD) -log $(OUT)/cts.log flow/common/cts.tcl

$(OUT)/groute.odb: $(OUT)/groute.hash
	$(OPENROAD) -log $(OUT)/groute.log flow/common/groute.tcl

$(OUT)/route.odb: $(OUT)/route.hash
	$(OPENROAD) -log $(OUT)/route.log flow/common/route.tcl

$(OUT)/repair.odb: $(OUT)/repair.hash
	$(OPENROAD) -log $(OUT)/repair.log flow/common/repair.tcl

$(OUT)/final.odb: $(OUT)/final.hash
	rm -f $(OUT)/vt_swaps.tsv
	$(OPENROAD) -log $(OUT)/swap.log flow/common/swap.tcl
	$(OPENROAD) -log $(OUT)/final.log flow/common/final.tcl

# GDS
include flow/common/gds.mk

$(OUT)/final.gds: $(OUT)/final.odb
	$(call stream_gds)

# Picture of the placed level for the documents, drawn large so that the
# cells show, then reduced to a small palette image. The metadata (dates)
# is stripped, so that one placement always gives the same file.
doc/images/$(LEVEL)_placed.png: $(OUT)/image.hash
	mkdir -p $(@D) $(OUT)/xdg
	chmod 700 $(OUT)/xdg
	QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=$(abspath $(OUT))/xdg FLOW_IMAGE=$(OUT)/placed.png IMAGE_STAGE=place \
	  $(OPENROAD) -log $(OUT)/image.log flow/common/image.tcl
	convert $(OUT)/placed.png -strip -resize 700x -colors 32 png8:$@

doc/images/$(LEVEL)_routed.png: $(OUT)/routed_image.hash
	mkdir -p $(@D) $(OUT)/xdg
	chmod 700 $(OUT)/xdg
	QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=$(abspath $(OUT))/xdg FLOW_IMAGE=$(OUT)/routed.png IMAGE_STAGE=final \
	  $(OPENROAD) -log $(OUT)/routed_image.log flow/common/image.tcl
	convert $(OUT)/routed.png -strip -resize 500x -colors 16 png8:$@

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
