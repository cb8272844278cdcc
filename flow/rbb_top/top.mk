ifndef orfs
include $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../common.mk)
endif

.PHONY: top-views top-synth top-floorplan top-place top-report top-picture top-route-trial top-clean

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

# Pinned to four threads, beside the slice runs.
top_orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(PROJECT_ROOT)/flow/rbb_top/config.mk \
	WORK_HOME=$(BUILD_DIR)/rbb_top FLOW_VARIANT=base NUM_CORES=4 \
	DONT_USE_CELLS='$(ASAP7_DONT_USE)' TOP_SLICE_VIEWS=$(TOP_SLICE_VIEWS) $(1)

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

ifeq ($(TOP_SLICE_SOURCE),final)
top-views: slice-views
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
