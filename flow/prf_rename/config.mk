# Rename partition settings, read by ORFS synthesis and by the own stages
export DESIGN_NAME = prf_rename
export DESIGN_NICKNAME = prf_rename
export PLATFORM = asap7

FLOW_RTL ?= $(PRF_ROOT)/rtl
FLOW_RTL_FILES ?= prf_pkg.sv prf_clock_gate.sv prf_map_ram.sv prf_rename_update_match.sv \
  prf_rename_map_select.sv prf_rename_warp_table.sv prf_rename_free_bank.sv \
  prf_rename_allocate.sv prf_rename_map_write.sv prf_rename.sv
export VERILOG_FILES = $(addprefix $(FLOW_RTL)/,$(FLOW_RTL_FILES))
export SDC_FILE = $(PRF_ROOT)/constraints/prf_rename.func.sdc

export MACRO_NAMES = fakeregfile_32x46
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_32x46.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_32x46.lib

# Synthesis
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 0
export SYNTH_HDL_FRONTEND = slang

# Floorplan: a stripe 240 um wide south of the banks, with the macro row
# along its north edge. The outline was sized at RTL freeze for 52%
# utilization and is fixed since: 4,364 sites by 145 rows inside a margin of
# 8 rows.
export DIE_AREA = 0 0 239.976 43.47
export CORE_AREA = 2.16 2.16 237.816 41.31
export MACRO_HALO = 2

# Routing and grid
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5
export PIN_LAYER = M5
export SIDE_PIN_LAYER = M4
export ROUTE_ADJUSTMENT = 0.25
# The map row's select nets span the partition, and its routed setup came
# out 50 ps below the global-route estimate.
export GROUTE_SETUP_MARGIN = 60
export PDN_TOP_LAYER = M5
export PDN_STRAPS_ON_MACROS = 1

# Placement
export PLACE_DENSITY = 0.62
export PLACE_REPAIR_TIMING = 1
