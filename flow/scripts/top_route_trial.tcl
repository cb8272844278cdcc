source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

# TRIAL GLOBAL ROUTE
# A global route of the placed top, before any tree, tells whether the spine and the
# channels carry their wires. The clock is routed as a plain net here.
source $::env(FASTROUTE_TCL)
global_route -congestion_iterations 30 -allow_congestion \
  -congestion_report_file $::env(REPORT_DIR)/route_trial_congestion.rpt -verbose
estimate_parasitics -global_routing

set report [open $::env(REPORT_DIR)/route_trial.txt w]
foreach corner $::env(CORNERS) {
  puts $report [format "%s: setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps" $corner \
    [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] \
    [sta::worst_slack -min -scene $corner]]
}
close $report
