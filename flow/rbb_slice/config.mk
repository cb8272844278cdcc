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
# The slice's own files are those of its sign-off design, so an edit of the top's RTL
# leaves the slice's synthesis standing.
SLICE_RTL = $(shell python3 -c "import json; print(*json.load(open('$(PROJECT_ROOT)/designs/rbb_slice.json'))['files'])")
export VERILOG_FILES ?= $(SLICE_PACKAGE) \
	$(addprefix $(PROJECT_ROOT)/,$(filter-out %/rbb_pkg.sv,$(SLICE_RTL)))
export SDC_FILE ?= $(PROJECT_ROOT)/constraints/rbb_slice/flow.sdc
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
# The fakeram inputs need 50 ps of hold at every corner, about five buffers each. The SRAM
# nets may take 40% of a channel's vertical tracks. At half, the channel of the two eastern
# hash-table SRAMs overflowed and its nets crossed the SRAM beside it.
export SLICE_UTILIZATION = 0.54
export SLICE_ASPECT = 2.0
# The core frozen at RTL freeze (commit 683fd42), whose die is the die-area goal. The drain
# select after freeze added about 160 um2 of cells, which fill it to 55%.
export SLICE_FROZEN_CORE = 167.616 83.700
export SLICE_FROZEN_MAX_UTILIZATION = 0.56
export SLICE_EAST_STRIP = 2.16
export SLICE_EDGE_MARGIN = 0.54
export SLICE_SRAM_GROUPS = hash_table rb_store coord_list
export SLICE_EAST_PIN_ORDER = qi_ ins_ qo_ dr_ seq_ st_ rst_n scan_
export SLICE_HOLD_BUFFERS_PER_INPUT = 5
export SLICE_CHANNEL_ROUTE_SHARE = 0.4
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
export SCAN_STITCH_TCL = $(SLICE_DIR)/scan_stitch.tcl
export SLICE_PORT_BUFFER = $(MIN_BUF_CELL_AND_PORTS)
export POST_RESIZE_TCL = $(SLICE_DIR)/repair_place.tcl
# Buffers that repair puts at the SRAM pins move out of the pin channels, up to 42 um from
# where they were put.
export SLICE_DETAIL_PLACEMENT_ARGS = -max_displacement {1000 200}
export DETAIL_PLACEMENT_ARGS = $(SLICE_DETAIL_PLACEMENT_ARGS)

# CLOCK TREE
# A tree of strong buffers on M5. Timing is repaired after the SDC is read again with the
# tree built, which the flow's own repair would not do, so the SDC path is kept under a
# name of its own: the flow drops SDC_FILE after the floorplan.
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_L
export PRE_CTS_TCL = $(SLICE_DIR)/cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(SLICE_DIR)/repair_cts.tcl
export SLICE_FLOW_SDC = $(SDC_FILE)

# TIMING REPAIR
# Hold is repaired 12 ps past zero after the tree, because flat timing across both levels
# reads a block's hold 4 to 6 ps worse than the block alone, and routed parasitics took
# another 10 ps from two SRAM address inputs; the flow's SDC adds 16 ps more at the SRAMs'
# clock pins. The slew margin covers the same step from placement to routed parasitics:
# at 20% the routed slice still had scan_en's fanout 8% over the limit (345 ps read where
# the placement estimate had at most 256), so it is 30%.
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 12
export SLEW_MARGIN = 30
export CAP_MARGIN = 10

# ROUTING
# Timing is repaired once, after the tree, with the margins above. The flow's repair at
# global route legalises its buffers without the wider search that the pin channels need.
export SKIP_INCREMENTAL_REPAIR = 1
# About ten one-gcell overflows are left over the SRAMs, on ft_in bits whose gcell column also
# holds a strap pair. The detailed router has the free M5 tracks there that the global router's
# gcell count misses, so they are left to it.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 10 -verbose \
	-allow_congestion
export PRE_GLOBAL_ROUTE_TCL = $(SLICE_DIR)/global_route.tcl
export PRE_DETAIL_ROUTE_TCL = $(SLICE_DIR)/detail_route.tcl
# The detailed router stops after 17 passes (0 to 16). In the make signoff run at 74c489b it
# reached 3 markers in its 12th pass and kept those 3 through the 52 passes after it (about 25
# minutes); the routed ECO (make slice-eco) then routed their nets again and left none.
export DETAILED_ROUTE_END_ITERATION = 16
# The platform's LEF has no antenna rules and no diode cell, so there is nothing to repair.
export SKIP_ANTENNA_REPAIR = 1

# VIEWS
# The partition's Liberty views are written one corner a session, typical too.
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(FAKERAM_LIBS)
