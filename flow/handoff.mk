# HAND-OFF VIEWS
# What chip integration takes from the final databases of one build: GDS, abstract, Liberty
# at slow, typical and fast, netlist, SPEF at both RC corners and the SDC of each mode, with
# build/handoff/manifest.txt. Nothing is rebuilt. Databases without a stamp, of different
# commits (the ECO top's must descend from the base's), or a top that holds another slice
# layout stop it.
# The default hands off release 1.1, whose top rbb_top_irq (the interrupt ECO) comes beside
# release 1.0's levels, and fails while the ECO's databases are missing.
# HANDOFF_LEVELS="rbb_slice rbb_top" hands off release 1.0 alone.
.PHONY: handoff
HANDOFF_DIR ?= $(BUILD_DIR)/handoff
HANDOFF_JOBS ?= 3
HANDOFF_LEVELS ?= rbb_slice rbb_top rbb_top_irq

handoff:
	BUILD_DIR=$(BUILD_DIR) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_JOBS=$(HANDOFF_JOBS) FLOW_HOME=$(FLOW_HOME) \
		HANDOFF_LEVELS="$(HANDOFF_LEVELS)" flow/scripts/handoff.sh
