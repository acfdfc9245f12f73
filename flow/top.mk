# Top level flow, pin table and floorplan check. The stages run in a make of
# their own, so the top's ORFS settings stay apart from the partitions'.
TOP_MAKE = $(MAKE) -f flow/prf_top/stages.mk NUM_CORES=12
TOP_STAGES := synth floorplan blocks pins pdn global_place place congestion picture check check-failure \
  cts groute route eco final gds image

.PHONY: $(addprefix top-,$(TOP_STAGES)) top-pin-table top-pin-table-check top-placeholders top-rtl-snapshot \
  top-partition-views top-partition-gds

$(addprefix top-,$(TOP_STAGES)):
	$(TOP_MAKE) $(patsubst top-%,%,$@)

# Pin table
top-pin-table:
	python3 flow/pins/make_pin_order.py -o flow/pins/prf_top.pins

# Bump feed points for sign-off, from the top's grid; the file is committed
.PHONY: top-bumps top-bumps-check
top-bumps: top-pdn
	BUMPS_ODB=build/prf_top/pdn.odb BUMPS_TOML=signoff/prf_top.bumps.toml \
	  openroad -no_init -exit flow/prf_top/bumps.tcl > build/prf_top/bumps.log 2>&1 || { tail build/prf_top/bumps.log; false; }
	grep '^bumps:' build/prf_top/bumps.log

top-bumps-check: top-pdn
	BUMPS_ODB=build/prf_top/pdn.odb BUMPS_TOML=build/prf_top/bumps.toml \
	  openroad -no_init -exit flow/prf_top/bumps.tcl > build/prf_top/bumps.log 2>&1 || { tail build/prf_top/bumps.log; false; }
	diff -q build/prf_top/bumps.toml signoff/prf_top.bumps.toml

top-pin-table-check:
	python3 flow/pins/make_pin_order.py | diff -q - flow/pins/prf_top.pins

# Stand-in abstracts, for top work before the partitions are hardened:
# make top-placeholders, then make top-place TOP_PLACEHOLDERS=1
# A bank has its data pins on the north edge and its control pins low on
# the side edges. The rename partition takes its inputs on the north edge
# below the centre channel and gives its outputs on the side edges.
STANDIN_RTL = $(if $(filter 1,$(TOP_RTL_SNAPSHOT)),build/prf_top/rtl_snapshot,rtl)
top-placeholders:
	mkdir -p build/prf_top/placeholder
	python3 flow/prf_top/placeholder_lef.py --module prf_bank --ports $(STANDIN_RTL)/prf_bank.sv \
	  --width 110.0 --height 165.0 --north '^(rr|wr)_|^clk$$' \
	  --obs-top M6 --supply-layer M6 -o build/prf_top/placeholder/prf_bank.lef
	python3 flow/prf_top/placeholder_lef.py --module prf_rename --ports $(STANDIN_RTL)/prf_rename.sv \
	  --width 240.0 --height 44.0 --north '^(in_|rel_)|^clk$$' --north-span 24 \
	  --obs-top M5 --supply-layer M5 -o build/prf_top/placeholder/prf_rename.lef

# Frozen copy of the RTL for the top's synthesis, which reads the
# partitions' sources too: make top-rtl-snapshot, then TOP_RTL_SNAPSHOT=1
top-rtl-snapshot:
	rm -rf build/prf_top/rtl_snapshot
	mkdir -p build/prf_top/rtl_snapshot
	cp rtl/*.sv build/prf_top/rtl_snapshot/

# Copy of the partitions' abstracts and timing views, so that a top run is
# not disturbed when the partitions write new ones: make top-partition-views,
# then TOP_PARTITION_VIEWS=1. The scrub-on-read ECO keeps the bank's outline,
# pins and abstract, so the top is placed and routed on the bank's views,
# beside the ECO's own build. Its layout is the ECO's: make top-partition-gds
# copies the partitions' GDS before the top's GDS stage, once the ECO bank's
# abstract is seen to equal the bank's, and sign-off times the top with the
# ECO bank's views.
TOP_VIEW_CORNERS := slow fast
top-partition-views:
	mkdir -p build/prf_top/partitions
	for level in prf_bank prf_rename; do \
	  cp build/flow/$$level/$$level.lef $(foreach corner,$(TOP_VIEW_CORNERS),build/flow/$$level/$${level}_$(corner).lib) \
	    build/prf_top/partitions/; \
	done

top-partition-gds:
	mkdir -p build/prf_top/partitions
	cmp build/flow/prf_bank/prf_bank.lef build/eco/prf_bank/prf_bank.lef \
	  || { echo "top-partition-gds: the ECO bank's abstract differs from the bank's"; exit 1; }
	cp build/eco/prf_bank/final.gds build/prf_top/partitions/prf_bank.gds
	cp build/flow/prf_rename/final.gds build/prf_top/partitions/prf_rename.gds
