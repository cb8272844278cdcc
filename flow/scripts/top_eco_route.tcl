# GLOBAL ROUTE AFTER THE ROUTED ECO
# In a session of its own, on the ECO's placed result (5_eco_placed.odb, flow/scripts/top_eco.tcl).
# Every signal wire and guide is taken off and the whole top is routed globally again, with the
# flow's own arguments, and the result replaces 5_1_grt.odb, the input of the flow's detailed
# route step (make top-eco runs it next). The global route of the first pass is kept as
# 5_1_grt_pre_eco.odb. Nothing is repaired here: the ECO's repair was made on extracted
# parasitics, and an estimate now would undo it.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco_placed.odb 5_1_grt.sdc
set block [ord::get_db_block]

set wires 0
foreach net [$block getNets] {
  if { [$net isSpecial] || [$net getSigType] in {POWER GROUND} } {
    continue
  }
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
    incr wires
  }
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
}
utl::info FLW 870 "ECO route: $wires signal wires taken off."

# No pin_access ahead of the global route: it took 12 minutes on the top, and the detailed
# route step runs its own.
log_cmd global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt {*}$::env(GLOBAL_ROUTE_ARGS)

set unrouted 0
foreach net [$block getNets] {
  if { ![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1
       && [llength [$net getGuides]] == 0 } {
    incr unrouted
  }
}
if { $unrouted > 0 } {
  utl::error FLW 871 "ECO route: $unrouted nets without guides after global route."
}

file copy -force $::env(RESULTS_DIR)/5_1_grt.odb $::env(RESULTS_DIR)/5_1_grt_pre_eco.odb
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
