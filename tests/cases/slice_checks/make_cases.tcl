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

# SUPPLY OPEN
[$second findITerm VDD] disconnect
write_db $output/supply_open.odb
