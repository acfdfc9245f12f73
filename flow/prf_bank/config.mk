# Bank partition settings, read by ORFS synthesis and by the own stages
export DESIGN_NAME = prf_bank
export DESIGN_NICKNAME = prf_bank
export PLATFORM = asap7

FLOW_RTL ?= $(PRF_ROOT)/rtl
FLOW_RTL_FILES ?= prf_pkg.sv prf_clock_gate.sv prf_bank_ram.sv prf_bank_encoder.sv \
  prf_bank_corrector.sv prf_bank_write_buffer.sv prf_bank_read_pipeline.sv prf_bank.sv
export VERILOG_FILES = $(addprefix $(FLOW_RTL)/,$(FLOW_RTL_FILES))
export SDC_FILE = $(PRF_ROOT)/constraints/prf_bank.func.sdc

export MACRO_NAMES = fakeram_256x128
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# Synthesis
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 0
export SYNTH_HDL_FRONTEND = slang

# Floorplan: one of four banks side by side under the top's north strip.
# Five macros of 16.72 um leave 4.4 um of free space for each pin edge in a
# die 110 um wide. The outline was sized at RTL freeze for 54% utilization
# and is fixed since: 1,957 sites by 619 rows inside a margin of 8 rows.
export DIE_AREA = 0 0 109.998 171.45
export CORE_AREA = 2.16 2.16 107.838 169.29
export MACRO_ORIENTATIONS = R0 MY R0 MY R0
export MACRO_HALO = 2

# Routing and grid
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export PIN_LAYER = M5
export SIDE_PIN_LAYER = M4
# Global route at a small adjustment: at 0.25 the nets that climb from the
# SRAM pins overflowed M5 over the macros by one track a gcell.
export ROUTE_ADJUSTMENT = 0.15
export PDN_TOP_LAYER = M6

# Placement
export PLACE_DENSITY = 0.62
export PLACE_REPAIR_TIMING = 1
