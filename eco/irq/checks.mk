# RELEASE 1.1: OWN CHECKS OF THE ECO TOP
# The top's own checks on the ECO's final database (flow variant irq), with the ECO's functional
# constraints and release 1.0's shift constraints. The slice, its views and its targets report
# are release 1.0's.
IRQ_CHECK_RESULTS = $(call orfs_results,rbb_top,irq)
IRQ_CHECK_REPORTS = $(call orfs_reports,rbb_top,irq)
IRQ_CHECK_SLICE_VIEWS ?= $(BUILD_DIR)/rbb_slice/views
IRQ_FUNC_SDC = $(PROJECT_ROOT)/constraints/rbb_top_irq/func.sdc
irq_check_env = BUILD_DIR=$(BUILD_DIR) TOP_VARIANT=irq TOP_SDC_FUNC=$(IRQ_FUNC_SDC)

.PHONY: irq-targets irq-clock-check irq-scan-sim irq-flat-timing

# Report in reports/asap7/rbb_top/irq/targets.txt, sessions in build/targets/rbb_top_irq.
irq-targets:
	$(irq_check_env) TOP_SLICE_VIEWS=$(IRQ_CHECK_SLICE_VIEWS) flow/scripts/targets.sh rbb_top

# Reports in reports/asap7/rbb_top/irq/clock_6_final_{func,shift}.txt.
irq-clock-check: TOP_SLICE_VIEWS = $(IRQ_CHECK_SLICE_VIEWS)
irq-clock-check:
	$(call top_clock_report,6_final,$(IRQ_CHECK_RESULTS)/6_final.spef,func,irq,$(IRQ_FUNC_SDC))
	$(call top_clock_report,6_final,$(IRQ_CHECK_RESULTS)/6_final.spef,shift,irq)
	! grep -h "^CHECK .* FAIL" $(IRQ_CHECK_REPORTS)/clock_6_final_func.txt $(IRQ_CHECK_REPORTS)/clock_6_final_shift.txt

# Netlist and chain report of the irq variant, results in build/scan/irq/top.
irq-scan-sim:
	TOP_VARIANT=irq tests/scan/run.sh top

irq-flat-timing:
	$(irq_check_env) FLAT_DIR=$(BUILD_DIR)/flat/irq flow/scripts/run_flat_timing.sh
