# RELEASE 1.1: INTERRUPT ECO
# The patched sources lie in build/eco/irq; the patched top is synthesised there with the
# base's synthesis script (flow variant irq), and the ECO works on a copy of release 1.0's
# routed top in the same variant.
IRQ_DIR = $(BUILD_DIR)/eco/irq
IRQ_RESULTS = $(call orfs_results,rbb_top,irq)
IRQ_REPORTS = $(call orfs_reports,rbb_top,irq)
IRQ_LOGS = $(call orfs_logs,rbb_top,irq)
IRQ_SLICE_VIEWS ?= $(BUILD_DIR)/rbb_slice/views
IRQ_CORES ?= 8
irq_orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(PROJECT_ROOT)/flow/rbb_top/config.mk \
	WORK_HOME=$(BUILD_DIR)/rbb_top FLOW_VARIANT=irq NUM_CORES=$(IRQ_CORES) \
	DONT_USE_CELLS='$(TOP_DONT_USE)' TOP_SLICE_VIEWS=$(IRQ_SLICE_VIEWS) \
	VERILOG_FILES='$(IRQ_DIR)/rtl/rbb_pkg.sv $(foreach unit,$(TOP_UNITS),$(IRQ_DIR)/rtl/$(unit).sv)' $(1)
irq_script = $(call irq_orfs,run RUN_SCRIPT=$(PROJECT_ROOT)/eco/irq/$(1) RUN_LOG_NAME_STEM=$(2) $(3))
TOP_UNITS = rbb_top rbb_ingest rbb_xbar rbb_offset_seq rbb_merge rbb_apb_regs \
	rbb_clock_gate rbb_clock_mux rbb_reset_sync rbb_sync

.PHONY: irq-source irq-synth irq-map irq-eco irq-extract irq-timing irq-final irq-picture irq-clean

irq-source:
	eco/irq/apply.sh $(IRQ_DIR)

irq-synth: irq-source
	$(call irq_orfs,synth)

# The ECO's own logic, mapped to cells apart from the patched top (see eco/irq/rbb_irq_eco.sv).
IRQ_MAP = $(IRQ_DIR)/map
IRQ_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
irq-map:
	mkdir -p $(IRQ_MAP)
	cp eco/irq/rbb_irq_eco.sv $(IRQ_MAP)/
	cp $(IRQ_LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib $(IRQ_MAP)/seq.lib
	for group in SIMPLE AO OA INVBUF; do zcat $(IRQ_LIB_DIR)/asap7sc7p5t_$${group}_RVT_SS_nldm_2*.lib.gz > $(IRQ_MAP)/$$group.lib; done
	cd $(IRQ_MAP) && TMPDIR=/tmp yosys -q -l map.log -s $(PROJECT_ROOT)/eco/irq/map_eco.ys
	test -s $(IRQ_MAP)/rbb_irq_eco.json

# The ECO on a copy of release 1.0's routed top (the base's 6_final), up to the routed result.
IRQ_BASE_RESULTS ?= $(call orfs_results,rbb_top,base)
IRQ_BASE_REPORTS ?= $(call orfs_reports,rbb_top,base)
irq-eco: irq-map
	mkdir -p $(IRQ_RESULTS)
	cp $(IRQ_BASE_RESULTS)/6_final.odb $(IRQ_RESULTS)/6_0_base.odb
	cp $(IRQ_BASE_RESULTS)/6_final.sdc $(IRQ_RESULTS)/6_0_base.sdc
	$(call irq_script,irq_eco.tcl,5_eco,IRQ_ECO_NETLIST=$(IRQ_MAP)/rbb_irq_eco.json \
		IRQ_SCAN_FLOP=SDFHx1_ASAP7_75t_L IRQ_PORT_BUFFER=BUFx2_ASAP7_75t_R IRQ_BASE_REPORTS=$(IRQ_BASE_REPORTS) \
		IRQ_TOP_LAYER=M5 IRQ_BRANCH_BUFFER=BUFx4f_ASAP7_75t_R IRQ_TAP_PS_PER_UM=0.8 IRQ_REPEATER_UM=50 \
		IRQ_CLOCK_BAND_LAYERS="M6 M7" IRQ_CLOCK_BAND_END_UM=0.3)

# Extraction and timing of the routed ECO in sessions of their own; the timing session also
# writes the flow constraints with the interrupt output for the final steps.
IRQ_STAGE ?= 5_eco_routed
irq-extract:
	$(call irq_script,irq_eco_extract.tcl,5_eco_extract,IRQ_STAGE=$(IRQ_STAGE))

irq-timing: irq-extract
	$(call irq_script,irq_eco_timing.tcl,5_eco_timing,IRQ_STAGE=$(IRQ_STAGE) \
		IRQ_FLOW_SDC=$(PROJECT_ROOT)/constraints/rbb_top_irq/flow.sdc IRQ_SDC_OUT=$(IRQ_RESULTS)/5_route.sdc)
	test -s $(IRQ_REPORTS)/irq_eco_timing_$(IRQ_STAGE).txt

# The flow's last steps on the ECO top: fill, final report with its extraction, and GDS.
irq-final:
	cp $(IRQ_RESULTS)/$(IRQ_STAGE).odb $(IRQ_RESULTS)/5_route.odb
	test -s $(IRQ_RESULTS)/5_route.sdc
	$(call irq_orfs,do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds)
	flow/scripts/stamp_final.sh $(IRQ_RESULTS) "make $(MAKECMDGOALS)" $(IRQ_SLICE_VIEWS)/rbb_slice.gds

irq-clean:
	rm -rf $(IRQ_DIR) $(IRQ_RESULTS) $(IRQ_REPORTS) $(IRQ_LOGS)

# The middle channel of the ECO top with its new cells highlighted (runs/rbb_top_irq_apb.png).
irq-picture:
	QT_QPA_PLATFORM=offscreen PICTURE_ODB=$(IRQ_RESULTS)/6_final.odb PICTURE_FILE=$(IRQ_REPORTS)/rbb_top_irq_apb.png \
		$(OPENROAD_EXE) -gui -no_init -threads 1 eco/irq/irq_picture.tcl \
	&& convert $(IRQ_REPORTS)/rbb_top_irq_apb.png -resize 1400x $(IRQ_REPORTS)/rbb_top_irq_apb.png
