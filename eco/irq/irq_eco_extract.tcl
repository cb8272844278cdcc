# EXTRACTION OF THE ECO TOP
# In a session of its own, since extract_parasitics drops the router's patches from the
# database. Nothing is written but the SPEF.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(IRQ_STAGE).odb 6_0_base.sdc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/$::env(IRQ_STAGE).spef
