# Writes the bad inputs of the slice checks from a good floorplan.
set output $::env(CASE_DIR)
read_db $::env(RESULTS_DIR)/2_floorplan.odb
set block [ord::get_db_block]

set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] == "BLOCK" } {
    lappend macros $inst
  }
}
lassign $macros first second

# MACRO OVERLAP
set location [$first getLocation]
$first setPlacementStatus PLACED
$first setLocation [lindex [$second getLocation] 0] [lindex $location 1]
$first setPlacementStatus FIRM
write_db $output/macro_overlap.odb
$first setPlacementStatus PLACED
$first setLocation {*}$location

# MACRO OFF TRACK
# Half an M4 pitch lower puts every signal pin between two tracks.
set step [lindex [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridPatternY 0] 2]
$first setLocation [lindex $location 0] [expr { [lindex $location 1] - $step / 2 }]
$first setPlacementStatus FIRM
write_db $output/macro_off_track.odb
$first setPlacementStatus PLACED
$first setLocation {*}$location
$first setPlacementStatus FIRM

# FEATURE BIT ON A STRAP
foreach shape [[lindex [[$block findNet VDD] getSWires] 0] getWires] {
  if { ![$shape isVia] && [[$shape getTechLayer] getName] == "M5" } {
    set strap $shape
    break
  }
}
set x [ord::dbu_to_microns [expr { ([$strap xMin] + [$strap xMax]) / 2 }]]
set die [$block getDieArea]
place_pin -pin_name {ft_in[0]} -layer M5 -location [list $x [ord::dbu_to_microns [$die yMax]]] \
  -pin_size {0.024 0.24} -force_to_die_boundary
place_pin -pin_name {ft_out[0]} -layer M5 -location [list $x [ord::dbu_to_microns [$die yMin]]] \
  -pin_size {0.024 0.24} -force_to_die_boundary
write_db $output/pin_on_strap.odb

# SUPPLY OPEN
[$second findITerm VDD] disconnect
write_db $output/supply_open.odb
