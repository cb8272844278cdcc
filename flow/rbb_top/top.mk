ifndef orfs
include $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../common.mk)
endif

.PHONY: top-views top-synth top-floorplan top-place top-report top-picture top-route-trial \
	top-cts top-clock-report-cts top-grt top-route top-eco top-touchup top-final top-clock-report top-clock-check top-route-picture \
	top-clean

# PARTITION VIEWS
# "estimate" plans the top from the slice's planned size and port table. "abstract" is
# written from the slice's own database at TOP_SLICE_STAGE (3_place or later), so the top
# can start before the slice is routed. "final" takes the routed slice's hand-off views.
TOP_SLICE_SOURCE ?= abstract
TOP_SLICE_STAGE ?= 3_place
ifeq ($(TOP_SLICE_SOURCE),final)
TOP_SLICE_VIEWS ?= $(BUILD_DIR)/rbb_slice/views
else
TOP_SLICE_VIEWS ?= $(BUILD_DIR)/rbb_top/slice_$(TOP_SLICE_SOURCE)
endif
TOP_RESULTS = $(call orfs_results,rbb_top,base)
TOP_REPORTS = $(call orfs_reports,rbb_top,base)

# The top frees the hold buffers HB1xp67 to HB4xp67 from the platform's *xp* bar: the scan
# hops between flops on different leaves of the spine's tree need up to 100 ps, which took
# the repair past its limit of buffers when made of BUFx2 alone.
TOP_DONT_USE = $(filter-out *xp*_ASAP7*,$(ASAP7_DONT_USE)) *xp33_ASAP7* *xp25_ASAP7* \
	*xp2_ASAP7* *xp5_ASAP7* *xp75_ASAP7* INVxp67_ASAP7* NAND2xp67_ASAP7* NOR2xp67_ASAP7* \
	AOI31xp67_ASAP7* OAI31xp67_ASAP7*

# Pinned to six threads, beside the slice runs.
TOP_CORES ?= 6
top_orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(PROJECT_ROOT)/flow/rbb_top/config.mk \
	WORK_HOME=$(BUILD_DIR)/rbb_top FLOW_VARIANT=base NUM_CORES=$(TOP_CORES) \
	DONT_USE_CELLS='$(TOP_DONT_USE)' TOP_SLICE_VIEWS=$(TOP_SLICE_VIEWS) $(1)

slice_views = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(PROJECT_ROOT)/flow/rbb_slice/config.mk \
	WORK_HOME=$(BUILD_DIR)/rbb_slice FLOW_VARIANT=base NUM_CORES=4 \
	LOG_DIR=$(BUILD_DIR)/rbb_top/slice_abstract CORNERS=$(1) \
	VIEWS_STAGE=$(TOP_SLICE_STAGE) VIEWS_DIR=$(BUILD_DIR)/rbb_top/slice_abstract \
	RUN_SCRIPT=$(PROJECT_ROOT)/flow/scripts/slice_views.tcl RUN_LOG_NAME_STEM=views_$(1) run

$(BUILD_DIR)/rbb_top/slice_estimate/rbb_slice.lef: $(PROJECT_ROOT)/doc/slice_interface.rst \
		$(PROJECT_ROOT)/flow/scripts/slice_estimate_views.py
	python3 $(PROJECT_ROOT)/flow/scripts/slice_estimate_views.py \
		--ports $(PROJECT_ROOT)/doc/slice_interface.rst --out $(dir $@)

$(BUILD_DIR)/rbb_top/slice_abstract/rbb_slice.lef: $(call orfs_results,rbb_slice,base)/$(TOP_SLICE_STAGE).odb \
		$(PROJECT_ROOT)/flow/scripts/slice_views.tcl
	mkdir -p $(dir $@)
	$(call slice_views,slow)
	$(call slice_views,fast)
	test -s $(dir $@)rbb_slice_slow.lib && test -s $(dir $@)rbb_slice_fast.lib && test -s $@

# TOP_BUILD_SLICE=no takes the slice's hand-off views as they stand, so a top run never
# starts a slice run.
TOP_BUILD_SLICE ?= yes
TOP_SLICE_VIEW_FILES = rbb_slice.lef rbb_slice.gds rbb_slice_slow.lib rbb_slice_typical.lib rbb_slice_fast.lib \
	rbb_slice_hold.txt
ifeq ($(TOP_SLICE_SOURCE),final)
ifeq ($(TOP_BUILD_SLICE),yes)
top-views: slice-views
else
top-views:
	for view in $(TOP_SLICE_VIEW_FILES); do test -s $(TOP_SLICE_VIEWS)/$$view || exit 1; done
endif
else
top-views: $(TOP_SLICE_VIEWS)/rbb_slice.lef
endif

# STAGES
top-synth: top-views
	$(call top_orfs,synth)

top-floorplan: top-synth
	$(call top_orfs,floorplan)

top-place: top-floorplan
	$(call top_orfs,place)
	$(top_report)
	$(top_picture)

# The stages below call the flow, which builds what they need from the placed database,
# so a changed stage is run again from there.
top-cts: top-views
	$(call top_orfs,cts)
	$(MAKE) --no-print-directory top-clock-report-cts

# The tree's clock report on placement estimates, in both modes.
top-clock-report-cts:
	$(call top_clock_report,4_cts,,func)
	$(call top_clock_report,4_cts,,shift)

# Global route is judged on its own before the long detailed route.
top-grt: top-views
	$(call top_orfs,grt)

top-route: top-views
	$(call top_orfs,route)

# The routed timing ECO (flow/scripts/top_eco.tcl) runs on the routed top. When it changes
# anything, it writes 5_eco_placed.odb, flow/scripts/top_eco_route.tcl routes that globally
# into 5_1_grt.odb, and the flow's detailed route and fill steps run again; make top-final
# follows. When it changes nothing, the routed top stays as it is.
top-eco: top-views
	rm -f $(TOP_RESULTS)/5_eco_placed.odb
	$(call top_orfs,run RUN_SCRIPT=$(PROJECT_ROOT)/flow/scripts/top_eco_extract.tcl RUN_LOG_NAME_STEM=5_eco_extract)
	$(call top_orfs,run RUN_SCRIPT=$(PROJECT_ROOT)/flow/scripts/top_eco.tcl RUN_LOG_NAME_STEM=5_eco)
	if [ -f $(TOP_RESULTS)/5_eco_placed.odb ]; then \
	  $(call top_orfs,run RUN_SCRIPT=$(PROJECT_ROOT)/flow/scripts/top_eco_route.tcl RUN_LOG_NAME_STEM=5_eco_route) && \
	  $(call top_orfs,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc); \
	fi

# The touch-up (flow/scripts/top_touchup.tcl) extracts the routed top in a session of its
# own (as the routed ECO does) and mends the last hold misses that the re-route left (slower
# flavours, no new routing). When it changes anything, fill and the route's last steps run
# again. make top-final follows.
top-touchup: top-views
	rm -f $(TOP_RESULTS)/5_2_route_pre_touchup.odb
	$(call top_orfs,run RUN_SCRIPT=$(PROJECT_ROOT)/flow/scripts/top_eco_extract.tcl RUN_LOG_NAME_STEM=5_touchup_extract)
	$(call top_orfs,run RUN_SCRIPT=$(PROJECT_ROOT)/flow/scripts/top_touchup.tcl RUN_LOG_NAME_STEM=5_touchup \
		TOP_TOUCHUP_SPEF=$(TOP_RESULTS)/5_eco.spef)
	if [ -f $(TOP_RESULTS)/5_2_route_pre_touchup.odb ]; then \
	  $(call top_orfs,do-5_3_fillcell do-5_route do-5_route.sdc); \
	fi

top-final: top-views
	$(call top_orfs,finish)
	$(PROJECT_ROOT)/flow/scripts/stamp_final.sh $(TOP_RESULTS) "make $(MAKECMDGOALS)" $(TOP_SLICE_VIEWS)/rbb_slice.gds
	$(call top_clock_report,6_final,$(TOP_RESULTS)/6_final.spef,func)
	$(call top_clock_report,6_final,$(TOP_RESULTS)/6_final.spef,shift)
	$(MAKE) --no-print-directory top-route-picture

# H-tree, insertion delay, skew and slack of a stage in one mode
# $(1) stage, $(2) SPEF or empty for placement estimates, $(3) mode, $(4) flow variant (base when
# empty), $(5) the mode's SDC (constraints/rbb_top/MODE.sdc when empty)
# A variant's FLOW_VARIANT follows top_orfs's own, and the later setting on make's command line wins.
top_clock_reports = $(if $(1),$(call orfs_reports,rbb_top,$(1)),$(TOP_REPORTS))
top_clock_report = $(call top_orfs,run $(if $(4),FLOW_VARIANT=$(4)) \
		RUN_SCRIPT=$(PROJECT_ROOT)/flow/scripts/top_clock_report.tcl \
		RUN_LOG_NAME_STEM=$(1)_clock_$(3) REPORT_STAGE=$(1) REPORT_SPEF=$(2) \
		REPORT_SDC=$(or $(5),$(PROJECT_ROOT)/constraints/rbb_top/$(3).sdc) \
		REPORT_FILE=$(call top_clock_reports,$(4))/clock_$(1)_$(3).txt) \
	&& test -s $(call top_clock_reports,$(4))/clock_$(1)_$(3).txt

top-clock-report:
	$(call top_clock_report,6_final,$(TOP_RESULTS)/6_final.spef,func)
	$(call top_clock_report,6_final,$(TOP_RESULTS)/6_final.spef,shift)

# Fails on any clock target that the routed top misses, in either mode.
top-clock-check: top-clock-report
	! grep -h "^CHECK .* FAIL" $(TOP_REPORTS)/clock_6_final_func.txt $(TOP_REPORTS)/clock_6_final_shift.txt

top-route-picture:
	$(call top_orfs,run RUN_SCRIPT=$(PROJECT_ROOT)/flow/scripts/top_picture.tcl \
		RUN_LOG_NAME_STEM=6_picture PICTURE_ODB=$(TOP_RESULTS)/6_final.odb PICTURE_ROUTING=1 \
		PICTURE_FILE=$(TOP_REPORTS)/rbb_top_route.png) \
	&& convert $(TOP_REPORTS)/rbb_top_route.png -resize 1000x1000 $(TOP_REPORTS)/rbb_top_route.png

# REPORTS
top_report = $(call top_orfs,run RUN_SCRIPT=$(PROJECT_ROOT)/flow/scripts/top_report.tcl \
		RUN_LOG_NAME_STEM=3_report REPORT_STAGE=3_place REPORT_FILE=$(TOP_REPORTS)/place_summary.txt) \
	&& test -s $(TOP_REPORTS)/place_summary.txt
top_picture = $(call top_orfs,run RUN_SCRIPT=$(PROJECT_ROOT)/flow/scripts/top_picture.tcl \
		RUN_LOG_NAME_STEM=3_picture PICTURE_ODB=$(TOP_RESULTS)/3_place.odb \
		PICTURE_FILE=$(TOP_REPORTS)/rbb_top_place.png) \
	&& convert $(TOP_REPORTS)/rbb_top_place.png -resize 1200x1200 $(TOP_REPORTS)/rbb_top_place.png

top-report:
	$(top_report)

top-picture:
	$(top_picture)

# Global route of the placed top before any tree, for the spine and channel widths.
top-route-trial:
	$(call top_orfs,run RUN_SCRIPT=$(PROJECT_ROOT)/flow/scripts/top_route_trial.tcl \
		RUN_LOG_NAME_STEM=3_route_trial REPORT_DIR=$(TOP_REPORTS))
	test -s $(TOP_REPORTS)/route_trial.txt

top-clean:
	rm -rf $(BUILD_DIR)/rbb_top/results $(BUILD_DIR)/rbb_top/logs \
		$(BUILD_DIR)/rbb_top/reports $(BUILD_DIR)/rbb_top/objects

# SIGN-OFF FEED POINTS
# signoff/rbb_top.power.toml: the bumps of the power plan on the top's M9 straps, for
# sign-off's drop analysis. Generated from the floorplan's grid; committed.
.PHONY: top-bump-sources
top-bump-sources:
	BUMP_ODB=$(TOP_RESULTS)/2_4_floorplan_pdn.odb BUMP_OUT=$(PROJECT_ROOT)/signoff/rbb_top.power.toml \
		$(OPENROAD_EXE) -exit -no_init -threads 1 $(PROJECT_ROOT)/flow/scripts/bump_sources.tcl
