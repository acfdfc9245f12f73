# Top level settings, read by ORFS synthesis and by the top's own stages
export DESIGN_NAME = prf_top
export DESIGN_NICKNAME = prf_top
export PLATFORM = asap7

# Sources
# The partitions are hardened apart and stay black boxes here. Their RTL and
# the macro models are read only so that the hierarchy under them resolves.
TOP_RTL ?= $(PRF_ROOT)/rtl
export VERILOG_FILES = $(sort $(wildcard $(TOP_RTL)/*.sv)) \
  $(PRF_ROOT)/macros/fakeram_256x128.v $(PRF_ROOT)/macros/fakeregfile_32x46.v
export SDC_FILE = $(PRF_ROOT)/constraints/prf_top.func.sdc
export SYNTH_HDL_FRONTEND = slang
export SYNTH_BLACKBOXES = prf_bank prf_rename

# Partition abstracts
PRF_BANK_LEF ?= $(PRF_ROOT)/build/flow/prf_bank/prf_bank.lef
PRF_RENAME_LEF ?= $(PRF_ROOT)/build/flow/prf_rename/prf_rename.lef
PRF_BANK_LIB ?=
PRF_RENAME_LIB ?=
export ADDITIONAL_LEFS = $(PRF_BANK_LEF) $(PRF_RENAME_LEF)
export ADDITIONAL_LIBS = $(strip $(PRF_BANK_LIB) $(PRF_RENAME_LIB))

# Synthesis
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 0

# Floorplan, in um
# North to south: the north strip, the row of four banks, a channel, the
# south stripe around u_rename and the south strip. The north strip takes
# the height that the aspect ratio leaves, and the floorplan reports it
# against the tracks that the crossing buses need.
export TOP_SOUTH_STRIP = 12
export TOP_CHANNEL = 10
export TOP_MAX_CHANNEL = 12
export TOP_SIDE_MARGIN = 5
export TOP_EDGE_ROWS = 4
export TOP_ASPECT = 1.5
export TOP_ASPECT_TOLERANCE = 0.1
export TOP_CROSSING_WIRES = 2048
export TOP_BLOCK_HALO = 2
export TOP_PIN_TABLE = $(PRF_ROOT)/flow/pins/prf_top.pins

# Partition targets for the floorplan check, in percent of the partition's core
export TOP_BANK_UTILIZATION = 54
export TOP_RENAME_UTILIZATION = 52
export TOP_UTILIZATION_TOLERANCE = 2

# Routing and grid
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export TOP_BANK_ROUTING_LAYER = M6
export TOP_RENAME_ROUTING_LAYER = M5
export TOP_MESH_PITCH = 6.0
export TOP_MESH_WIDTH = 2.0
export TOP_STRAP_PITCH = 10.8
export TOP_RENAME_STRAP_WIDTH = 0.576
export TOP_RENAME_STRAP_PITCH = 2.88
export TOP_RENAME_M7_PITCH = 5.4

# Placement
export PLACE_DENSITY = 0.60
