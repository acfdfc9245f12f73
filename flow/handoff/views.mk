# Hand-off views of one finished level, beside its final database.
# Run from the repository root through flow/handoff.mk.
LEVEL ?= prf_bank
OUT ?= build/flow/$(LEVEL)
PRF_ROOT := $(CURDIR)
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
NUM_CORES ?= 4

include flow/$(LEVEL)/config.mk

export PRF_ROOT FLOW_HOME PLATFORM_DIR NUM_CORES LEVEL
export FLOW_OUT := $(abspath $(OUT))
export FLOW_COMMON := $(PRF_ROOT)/flow/common
export FLOW_LEVEL_DIR := $(PRF_ROOT)/flow/$(LEVEL)
export HANDOFF_KIT_DIR ?= $(PRF_ROOT)/build/handoff_kit

# The top times its partitions by the views that its sign-off reads, the
# bank's from the scrub-on-read ECO. partition_views.tcl reads them from
# TOP_<CORNER>_VIEWS.
ifeq ($(LEVEL),prf_top)
BLOCK_VIEWS := build/eco/prf_bank/prf_bank build/flow/prf_rename/prf_rename
BLOCK_VIEWS_slow := $(addsuffix _slow.lib,$(BLOCK_VIEWS))
BLOCK_VIEWS_typical := $(addsuffix _typical.lib,$(BLOCK_VIEWS))
BLOCK_VIEWS_fast := $(addsuffix _fast.lib,$(BLOCK_VIEWS))
export TOP_SLOW_VIEWS := $(BLOCK_VIEWS_slow)
export TOP_TYPICAL_VIEWS := $(BLOCK_VIEWS_typical)
export TOP_FAST_VIEWS := $(BLOCK_VIEWS_fast)
VIEW_SCRIPT := flow/handoff/top_view.tcl
else
VIEW_SCRIPT := flow/common/views.tcl
endif

OPENROAD := openroad -threads $(NUM_CORES) -no_init -exit
CORNERS := slow typical fast
MODES := func shift
FINAL := $(OUT)/final.odb $(OUT)/final.spef

.PHONY: views sdc
views: $(OUT)/$(LEVEL).lef $(foreach corner,$(CORNERS),$(OUT)/$(LEVEL)_$(corner).lib)
sdc: $(foreach mode,$(MODES),$(OUT)/handoff.$(mode).sdc)

.DELETE_ON_ERROR:

$(OUT)/$(LEVEL).lef: $(OUT)/final.odb flow/common/abstract.tcl
	$(OPENROAD) -log $(OUT)/handoff_abstract.log flow/common/abstract.tcl

.SECONDEXPANSION:
$(OUT)/$(LEVEL)_%.lib: $(FINAL) $(VIEW_SCRIPT) $(SDC_FILE) $$(BLOCK_VIEWS_$$*)
	VIEW_CORNER=$* $(OPENROAD) -log $(OUT)/handoff_view_$*.log $(VIEW_SCRIPT)

# Plain constraints of each mode, on every corner's views of the blocks
$(OUT)/handoff.%.sdc: $(FINAL) flow/handoff/sdc.tcl constraints/$(LEVEL).%.sdc \
  $(foreach corner,$(CORNERS),$(BLOCK_VIEWS_$(corner)))
	HANDOFF_MODE=$* HANDOFF_SDC=$@ $(OPENROAD) -log $(OUT)/handoff_sdc_$*.log flow/handoff/sdc.tcl
