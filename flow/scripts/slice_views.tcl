source $::env(SCRIPTS_DIR)/load.tcl

# The views are written from an SDC without driving cells, because write_timing_model
# would add the input driver's delay to every arc, and the top times its own drivers.
rename set_driving_cell {}
proc set_driving_cell { args } { }

set stage $::env(VIEWS_STAGE)
load_design $stage.odb $stage.sdc

if { [file exists $::env(RESULTS_DIR)/$stage.spef] } {
  read_spef $::env(RESULTS_DIR)/$stage.spef
} else {
  estimate_parasitics -placement
}
if { [string index $stage 0] >= 4 } {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

# One corner a session: with several loaded, every view would get the slow corner's
# clock-to-output.
set corner $::env(CORNERS)
if { [llength $corner] != 1 } {
  utl::error FLW 820 "Views are written one corner a session, not for '$corner'."
}
file mkdir $::env(VIEWS_DIR)
write_timing_model -library_name rbb_slice_$corner -cell_name rbb_slice \
  $::env(VIEWS_DIR)/rbb_slice_$corner.lib
if { $corner eq "slow" } {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/rbb_slice.lef
}
