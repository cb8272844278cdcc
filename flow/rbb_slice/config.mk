export SLICE_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export FLOW_DIR := $(abspath $(SLICE_DIR)/..)
PROJECT_ROOT := $(abspath $(FLOW_DIR)/..)

export PLATFORM = asap7
export DESIGN_NAME = rbb_slice
export DESIGN_NICKNAME = rbb_slice

# SOURCES
# ROB_PACKAGE is a copy of the package with another reorder-buffer depth, written by
# flow/scripts/package_override.py for a trial synthesis.
ROB_PACKAGE ?=
SLICE_PACKAGE = $(if $(ROB_PACKAGE),$(ROB_PACKAGE),$(PROJECT_ROOT)/rtl/rbb_pkg.sv)
export VERILOG_FILES ?= $(SLICE_PACKAGE) \
	$(filter-out %/rbb_pkg.sv,$(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv)))
export SDC_FILE ?= $(PROJECT_ROOT)/constraints/rbb_slice/func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1000

FAKERAM = fakeram7_256x34 fakeram7_256x32
FAKERAM_LIBS = $(foreach ram,$(FAKERAM),$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(ram).lib)
export ADDITIONAL_LEFS = $(foreach ram,$(FAKERAM),$(FLOW_HOME)/platforms/asap7/lef/$(ram).lef)
export ADDITIONAL_LIBS = $(FAKERAM_LIBS)

# CORNERS
# The fakeram views are typical only, so both corners read the same file and the SDC
# derates its cells by 10%.
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(FAKERAM_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(FAKERAM_LIBS)

# SYNTHESIS
# LVT first, so flops, ties and hold buffers are LVT. The stock adder map (FAx1, HAxp5)
# gives slow ripple carries, so it is left out and the flow's single abc pass maps the
# whole netlist with its speed script. The area script maps for delay as well, but has
# been seen to put more than 35% of the cells in SLVT.
export ASAP7_USE_VT = LVT RVT SLVT
export SYNTH_HDL_FRONTEND = slang
# Every module keeps its name, so paths and cell counts read by unit and the SRAMs are
# found by their wrappers.
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =

# FLOORPLAN
# The outline is computed from the synthesised area, the pins follow the SRAM row.
# The fakeram inputs need 50 ps of hold at every corner, about five buffers each, and half
# of a channel's vertical tracks are left for the SRAM nets.
export SLICE_UTILIZATION = 0.54
export SLICE_ASPECT = 2.0
export SLICE_EAST_STRIP = 2.16
export SLICE_EDGE_MARGIN = 0.54
export SLICE_SRAM_GROUPS = hash_table rb_store coord_list
export SLICE_EAST_PIN_ORDER = qi_ ins_ qo_ dr_ seq_ st_ rst_n scan_
export SLICE_HOLD_BUFFERS_PER_INPUT = 5
export SLICE_CHANNEL_ROUTE_SHARE = 0.5
export SLICE_CHANNEL_CELL_DENSITY = 0.5
export PRE_FLOORPLAN_TCL = $(SLICE_DIR)/floorplan.tcl
export FOOTPRINT_TCL = $(SLICE_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scripts/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(SLICE_DIR)/macros.tcl
# A narrow halo beside the pins keeps rows for the hold buffers in the channels.
export MACRO_ROWS_HALO_X = 0.5
export MACRO_ROWS_HALO_Y = 1.08

# POWER
# At a pitch of 4.32 um every SRAM lies under one or two pairs of straps, and the straps
# leave over 80% of the M5 tracks to the feature bus and the channels.
export SLICE_STRAP_WIDTH = 0.12
export SLICE_STRAP_SPACING = 0.144
export SLICE_STRAP_PITCH = 4.32
export SLICE_STRAP_OFFSET = 1.08
export PDN_TCL = $(SLICE_DIR)/pdn.tcl

# ROUTING LAYERS
export MAX_ROUTING_LAYER = M5

# PLACEMENT
# The logic fills about 45% of the area below the SRAM row. A target density of 0.55
# keeps it compact next to the SRAM pins and the east edge and leaves room for the repair
# and hold buffers.
export PLACE_DENSITY = 0.55
export POST_GLOBAL_PLACE_TCL = $(SLICE_DIR)/global_place.tcl
export POST_RESIZE_TCL = $(SLICE_DIR)/repair_place.tcl
