# PRE_GLOBAL_ROUTE_TCL: timing repair at global route by path class.
# The stock global-route step repairs setup and hold in one call with the flow's hold margin
# on every endpoint. On the spine that asked for hold buffers on 7,174 scan inputs and placed
# one an iteration. The call is replaced here by the classes of flow/scripts/top_hold_repair.tcl,
# the same as after the tree; a call with arguments goes to the flow's own helper unchanged.
source $::env(FLOW_DIR)/scripts/top_hold_repair.tcl
if { [info commands ::orfs_repair_timing_helper] == "" } {
  rename ::repair_timing_helper ::orfs_repair_timing_helper
}
proc ::repair_timing_helper { args } {
  if { [llength $args] > 0 } {
    return [orfs_repair_timing_helper {*}$args]
  }
  orfs_repair_timing_helper -setup
  top_repair_hold -global_routing
}

# No clock pin may reach routing open (flow/scripts/top_clock_measure.tcl, open clock pins).
source $::env(FLOW_DIR)/scripts/top_clock_measure.tcl
set open_pins [open_clock_pins]
if { [llength $open_pins] > 0 } {
  utl::error FLW 853 "[llength $open_pins] clock pins open at global route: [lmap iterm $open_pins { [$iterm getInst] getName }]"
}
