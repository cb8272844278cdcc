FLOW_HOME ?= /opt/orfs/flow
PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
BUILD_DIR ?= $(PROJECT_ROOT)/build
NUM_CORES ?= 8
OPENROAD_EXE ?= $(shell command -v openroad)

# The platform sets DONT_USE_CELLS with '=', so only the command line can extend it.
# DFFHQx4 has no scan twin, so the flops must map to DFFHQN, which the scan swap replaces.
ASAP7_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7*

# ORFS CALL
# $(1) design folder under flow/, $(2) flow variant, $(3) ORFS targets and settings
orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(PROJECT_ROOT)/flow/$(1)/config.mk \
	WORK_HOME=$(BUILD_DIR)/$(1) FLOW_VARIANT=$(2) \
	NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(ASAP7_DONT_USE)' $(3)

# STAGE RESULTS
# $(1) design folder, $(2) flow variant
orfs_results = $(BUILD_DIR)/$(1)/results/asap7/$(1)/$(2)
orfs_reports = $(BUILD_DIR)/$(1)/reports/asap7/$(1)/$(2)
orfs_logs = $(BUILD_DIR)/$(1)/logs/asap7/$(1)/$(2)
