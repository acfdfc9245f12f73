# GDS of a level, streamed by the platform's layer map from the DEF that
# its final stage writes beside the database. KLayout also reads every LEF
# in the DEF's folder, where a level's own abstract lies, so the DEF is
# streamed from a folder of its own, and the technology file names its LEFs
# relative to that folder. The SRAM macros have no layout.
#   $(call stream_gds,LAYOUTS) in a recipe for $(OUT)/final.gds, LAYOUTS
#   being the GDS files of the blocks placed in the level
KIT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,$(ASAP7_USE_VT),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(subst VT,,$(vt))_1x_220121a.lef) $(ADDITIONAL_LEFS)
KIT_GDS := $(foreach vt,$(ASAP7_USE_VT),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(subst VT,,$(vt))_220121a.gds)

define stream_gds
	rm -rf $(OUT)/stream
	mkdir -p $(OUT)/stream
	cp $(OUT)/final.def $(OUT)/stream/final.def
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(OUT)/stream/klayout.lyt --reference-dir $(OUT)/stream --lef-files $(KIT_LEFS)
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$(LEVEL) -rd in_def=$(OUT)/stream/final.def \
	  -rd in_files='$(strip $(KIT_GDS) $(1))' -rd seal_file= -rd out_file=$(OUT)/final.gds \
	  -rd tech_file=$(OUT)/stream/klayout.lyt -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py \
	  > $(OUT)/gds.log 2>&1 || { tail $(OUT)/gds.log; false; }
endef
