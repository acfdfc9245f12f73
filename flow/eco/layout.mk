# Physical ECO of the bank partition, from the signed-off database to GDS.
# Run from the repository root through flow/eco.mk (make eco-gds).
LEVEL := prf_bank
PRF_ROOT := $(CURDIR)
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
NUM_CORES ?= 4

include flow/$(LEVEL)/config.mk

OUT := build/eco/$(LEVEL)
START := build/flow/$(LEVEL)
SYNTH := build/flow/$(LEVEL)_eco/synth.v
LIBERTY := $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_SS_nldm_2*.lib*

export PRF_ROOT FLOW_HOME PLATFORM_DIR NUM_CORES LEVEL
export FLOW_OUT := $(abspath $(OUT))
export FLOW_COMMON := $(PRF_ROOT)/flow/common

OPENROAD := openroad -threads $(NUM_CORES) -no_init -exit

.PHONY: patch route repair final gds views FORCE
patch: $(OUT)/patch.odb
route: $(OUT)/route.odb
repair: $(OUT)/repair.odb
final: $(OUT)/final.odb
gds: $(OUT)/final.gds
VIEW_CORNERS := slow typical fast
views: $(OUT)/$(LEVEL).lef $(foreach corner,$(VIEW_CORNERS),$(OUT)/$(LEVEL)_$(corner).lib)

.DELETE_ON_ERROR:

# Content hashes, as in flow/common/level.mk
define hash_inputs
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "eco: $(@F) changed"; fi
endef

COMMON_TCL := flow/common/open.tcl flow/$(LEVEL)/config.mk
STAGE_INPUTS_patch := $(START)/final.odb $(START)/final.spef $(SYNTH) flow/eco/cones.py flow/eco/dump.tcl flow/eco/patch.tcl \
  flow/common/eco_nets.tcl
STAGE_INPUTS_route := $(OUT)/patch.odb flow/eco/route.tcl flow/common/eco_nets.tcl $(SDC_FILE)
STAGE_INPUTS_repair := $(OUT)/route.odb flow/eco/extract.tcl flow/eco/repair.tcl flow/common/eco_nets.tcl flow/common/slew_nets.tcl $(SDC_FILE)
STAGE_INPUTS_final := $(OUT)/repair.odb flow/eco/final.tcl $(SDC_FILE)
STAGE_INPUTS_abstract := $(OUT)/final.odb flow/common/abstract.tcl
$(foreach corner,$(VIEW_CORNERS),$(eval STAGE_INPUTS_view_$(corner) := $(OUT)/final.odb $(OUT)/final.spef \
  flow/common/views.tcl $(SDC_FILE)))

$(OUT)/%.hash: FORCE
	$(call hash_inputs,$(STAGE_INPUTS_$*) $(COMMON_TCL))

$(OUT)/route.hash: $(OUT)/patch.odb
$(OUT)/repair.hash: $(OUT)/route.odb
$(OUT)/final.hash: $(OUT)/repair.odb
$(OUT)/abstract.hash $(foreach corner,$(VIEW_CORNERS),$(OUT)/view_$(corner).hash): $(OUT)/final.odb

# The cones come from both netlists' connectivity as OpenROAD reads it, so
# that names are escaped alike.
$(OUT)/patch.odb: $(OUT)/patch.hash
	cp $(START)/final.odb $(OUT)/start.odb
	cp $(START)/final.spef $(OUT)/start.spef
	cp $(SYNTH) $(OUT)/synth.v
	ECO_DB=$(OUT)/start.odb ECO_DUMP=$(OUT)/start.dump $(OPENROAD) -log $(OUT)/dump_start.log flow/eco/dump.tcl
	ECO_NETLIST=$(OUT)/synth.v ECO_DUMP=$(OUT)/synth.dump $(OPENROAD) -log $(OUT)/dump_synth.log flow/eco/dump.tcl
	python3 flow/eco/cones.py --liberty '$(LIBERTY)' --start $(OUT)/start.dump --new $(OUT)/synth.dump \
	  --patch $(OUT)/eco.patch | tee $(OUT)/cones.log
	$(OPENROAD) -log $(OUT)/patch.log flow/eco/patch.tcl

$(OUT)/route.odb: $(OUT)/route.hash
	$(OPENROAD) -log $(OUT)/route.log flow/eco/route.tcl

$(OUT)/repair.odb: $(OUT)/repair.hash
	$(OPENROAD) -log $(OUT)/extract.log flow/eco/extract.tcl
	$(OPENROAD) -log $(OUT)/repair.log flow/eco/repair.tcl

$(OUT)/final.odb: $(OUT)/final.hash
	$(OPENROAD) -log $(OUT)/final.log flow/eco/final.tcl

include flow/common/gds.mk

$(OUT)/final.gds: $(OUT)/final.odb
	$(call stream_gds)

# Views for the top, as a partition's views step writes them. The ECO keeps
# the outline and the pins, so the abstract has the bank's footprint.
$(OUT)/$(LEVEL).lef: $(OUT)/abstract.hash
	$(OPENROAD) -log $(OUT)/abstract.log flow/common/abstract.tcl

$(OUT)/$(LEVEL)_%.lib: $(OUT)/view_%.hash
	VIEW_CORNER=$* $(OPENROAD) -log $(OUT)/view_$*.log flow/common/views.tcl

FORCE:
