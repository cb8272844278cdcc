TOP_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export FLOW_DIR := $(abspath $(TOP_DIR)/..)
PROJECT_ROOT := $(abspath $(FLOW_DIR)/..)

export PLATFORM = asap7
export DESIGN_NAME = rbb_top
export DESIGN_NICKNAME = rbb_top

# SOURCES
# The spine's own units only: rbb_slice comes from its Liberty view as a macro.
TOP_UNITS = rbb_top rbb_ingest rbb_xbar rbb_offset_seq rbb_merge rbb_apb_regs \
	rbb_clock_gate rbb_clock_mux rbb_reset_sync rbb_sync
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES ?= $(PROJECT_ROOT)/rtl/rbb_pkg.sv $(foreach unit,$(TOP_UNITS),$(PROJECT_ROOT)/rtl/$(unit).sv)
# The functional mode and the flow's own hold margins (constraints/rbb_top/flow.sdc).
export SDC_FILE ?= $(PROJECT_ROOT)/constraints/rbb_top/flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1000

# PARTITION VIEWS
# TOP_SLICE_VIEWS holds rbb_slice.lef and one Liberty view per corner.
export ADDITIONAL_LEFS = $(TOP_SLICE_VIEWS)/rbb_slice.lef
export ADDITIONAL_LIBS = $(TOP_SLICE_VIEWS)/rbb_slice_slow.lib
# Only the routed slice's views have a layout, which the final GDS takes in.
export ADDITIONAL_GDS = $(wildcard $(TOP_SLICE_VIEWS)/rbb_slice.gds)
export TOP_SLICE_VIEWS

# CORNERS
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TOP_SLICE_VIEWS)/rbb_slice_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TOP_SLICE_VIEWS)/rbb_slice_fast.lib

# SYNTHESIS
# The stock adder map gives ripple chains of half adders (a 32-bit counter took 1.6 ns), so
# the flow's own abc pass maps the adders too.
export ASAP7_USE_VT = LVT RVT SLVT
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =

# FLOORPLAN
# Spine, channel and edge-strip widths in um; the outline follows from the partition size.
# The spine holds the crossbar, so its width comes from the spine's cell area rather
# than from the wires that cross it.
export TOP_SPINE_WIDTH = 48
export TOP_CHANNEL_WIDTH = 10
export TOP_STRIP_WIDTH = 5
export TOP_PARTITION_HALO = 1.0
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/scripts/top_outline.tcl
export FOOTPRINT_TCL = $(FLOW_DIR)/scripts/top_floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scripts/scan_swap.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/scripts/top_keepouts.tcl
export MACRO_PLACE_HALO = 1 1
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0

# POWER
export PDN_TCL = $(FLOW_DIR)/scripts/top_pdn.tcl

# ROUTING LAYERS
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# PLACEMENT
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_RESIZE_TCL = $(FLOW_DIR)/scripts/top_repair_place.tcl

# SCAN
# Chains are stitched once every cell has its global position.
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scripts/top_scan_stitch.tcl
export TOP_PORT_BUFFER = $(MIN_BUF_CELL_AND_PORTS)
export TOP_LOCKUP_LATCH = DLLx1_ASAP7_75t_L

# CLOCK TREE
# The H-tree is built by script before the tree builder: eight partition taps and, beside
# each, a spine tap (and a channel tap where the region has sinks out in the channels) that
# clocks the spine's own registers of that region. The tree builder then grows only the
# local trees below them (-clk_nets, set by flow/scripts/top_clock_tree.tcl). Every net of
# the tree that drives only buffers, the trunk included, is routed on M6 and M7. Timing is
# repaired after the SDC is read again with the tree built, so the SDC path is kept under a
# name of its own: the flow drops SDC_FILE after the floorplan.
export MIN_CLK_ROUTING_LAYER = M6
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_L
# The clock gates are clustered for the tree within 30 um, eight at most: with the
# default, four gates up to 335 um apart shared a leaf.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -apply_ndr none \
	-macro_clustering_size 8 -macro_clustering_max_diameter 30 -buf_list $(CTS_BUF_LIST)
export TOP_TRUNK_BUFFER = BUFx16f_ASAP7_75t_L
export TOP_TAP_BUFFER = BUFx12f_ASAP7_75t_L
# Delay cells for the latency match, each with its delay in ps at SS in front of one clock
# buffer, measured on the placed top (placement estimates). The hold buffers have the
# largest delay per cell; the next buffer sees at most 60 ps of slew after them at SS.
export TOP_CLOCK_DELAY_CELLS = BUFx4f_ASAP7_75t_L 20.0 BUFx2_ASAP7_75t_L 23.4 \
	BUFx4f_ASAP7_75t_R 25.7 BUFx2_ASAP7_75t_R 30.1 HB1xp67_ASAP7_75t_L 33.3 \
	HB2xp67_ASAP7_75t_L 44.8 HB3xp67_ASAP7_75t_L 57.2 HB4xp67_ASAP7_75t_L 70.6
# A leaf of the spine gets delay when it is this much earlier than its region's target (ps).
export TOP_CLOCK_BALANCE_PS = 15
# How far a register's clock pin on a tap's tree may lie from its leaf buffer (um) before it
# joins its nearest neighbour's net. Every other register pin lay within 47 um of its leaf
# buffer in the trees of the make signoff runs at a1d2db9 and 7341471.
export TOP_LEAF_REACH_UM = 50
# How far a unit's sink may lie from the spine tap of the region it is hung on
# (flow/scripts/top_clock_tree.tcl, one region a unit).
export TOP_UNIT_REACH_UM = 60
# How far the APB registers' shift-mode clock may end from the spine's mean after the test
# input's delay rounds, in ps (flow/scripts/top_repair_cts.tcl stops beyond it).
export TOP_APB_MATCH_PS ?= 10
# Rounds of the latency match after the tree; one still adding cells in the last round stops
# the step (FLW-847). The tree run at 8affc09 converged in seven.
export TOP_LATENCY_ROUNDS ?= 8
# The routed ECO (flow/scripts/top_eco.tcl) moves a region whose spine registers' mean lies
# more than this from its partition's middle at SS, in ps.
export TOP_CLOCK_ECO_PS ?= 10
# The slice's own flop arrivals behind its clk pin (FIGURE clock_tap_earliest_* and
# clock_tap_latest_*), from its targets report on the routed slice.
export TOP_SLICE_TARGETS ?= $(abspath $(TOP_SLICE_VIEWS)/..)/reports/asap7/rbb_slice/base/targets.txt
# The specification's clock targets, in ps, checked by flow/scripts/top_clock_report.tcl
export TOP_TAP_SPREAD_PS = 25
export TOP_INSERTION_PS = 600
export TOP_SKEW_PS = 100
export PRE_CTS_TCL = $(FLOW_DIR)/scripts/top_clock_tree.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/scripts/top_repair_cts.tcl
# Timing repair at global route by path class, as after the tree.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/scripts/top_route_repair.tcl
export TOP_FLOW_SDC = $(SDC_FILE)

# FINAL REPORT
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/scripts/top_final_report.tcl

# REPORTS
# The flow's own timing report after each stage never ends here, because the clock mux
# selects pclk ahead of the reference pin of the port budgets. Each stage is reported by
# flow/scripts/top_report.tcl instead.
export SKIP_REPORT_METRICS = 1

# TIMING REPAIR
# The margins cover what routing and extraction take from the global-route estimate. In the
# make signoff run at 74c489b, global-route repair left every endpoint 10 ps past zero in
# setup and 8 ps in hold, and sign-off on the routed, extracted top read -13.3 ps of setup
# at SS (a reset into a crossbar slot's clock-gate enable, 23 ps lost) and -6.6 to -7.9 ps
# of functional hold at FF (registers of one unit, 14 to 16 ps lost). Flat timing across
# both levels reads hold a further 4 to 6 ps worse than the top alone.
export SETUP_SLACK_MARGIN = 25
export HOLD_SLACK_MARGIN = 16
# Hold margin of the paths from input ports in shift mode (flow/scripts/top_hold_repair.tcl,
# class 4).
export TOP_SHIFT_PORT_HOLD_MARGIN = 40
# Hold margin of the scan inputs (classes 2 and 3).
export TOP_SCAN_HOLD_MARGIN = 2
# The routed ECO (flow/scripts/top_eco.tcl) repairs on extracted parasitics, so its margins
# cover only what routing the whole top again moves: in trial 5 on the 74c489b top, 4 ps of
# hold on the scan inputs (+2.0 to -2.1 ps at FF) and under 1 ps of functional hold at SS.
# The scan inputs take 4 ps: at 6 ps the run at 8affc09 asked for 5,559 hold buffers (380 at
# 2 ps), which would take the top past its 10% hold-buffer area.
export TOP_ECO_SETUP_MARGIN = 10
export TOP_ECO_HOLD_MARGIN = 8
export TOP_ECO_SCAN_HOLD_MARGIN = 4
export TOP_ECO_PORT_HOLD_MARGIN = 8
# Input ports whose net's slew at SS passes this in the routed ECO get a buffer beside the
# port (ps, against the 320 ps limit), of this cell. vox_data[9] read 320.8 ps at sign-off
# and ran to its buffer 112 um away; the margin is the extraction's change over a re-route.
export TOP_ECO_PORT_SLEW_PS ?= 300
export TOP_ECO_PORT_BUFFER ?= BUFx4f_ASAP7_75t_R
# The touch-up after the finish (flow/scripts/top_touchup.tcl): hold endpoints under this at FF
# get a slower flavour of their launching register (ps).
export TOP_TOUCHUP_HOLD_PS ?= 1
# Setup endpoints under this at SS get faster flavours of their path's data cells (ps); the
# margin covers the difference between the flow's and sign-off's timing of the same top
# (up to 2 ps in the runs at a1d2db9 and bfbbd56).
export TOP_TOUCHUP_SETUP_PS ?= 3
# With no slew margin, the first routed top had 53 pins over the 320 ps limit at SS after
# extraction, up to 407 ps on the long channel nets that global-route repair had buffered to
# the limit on its own parasitics. The margin is the slice's: 30%.
export SLEW_MARGIN = 30
export CAP_MARGIN = 10
