read_db $::env(RESULTS_DIR)/$::env(GOOD_ODB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

proc first_macro { } {
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getType] == "BLOCK" } {
      return $inst
    }
  }
}

# MACRO TURNED
set inst [first_macro]
set saved_orient [$inst getOrient]
set saved_status [$inst getPlacementStatus]
$inst setPlacementStatus PLACED
set saved_box [$inst getBBox]
set saved_x [$saved_box xMin]
set saved_y [$saved_box yMin]
$inst setOrient [expr { $saved_orient == "MY" ? "R0" : "MY" }]
$inst setLocation $saved_x $saved_y
write_db $::env(CASE_DIR)/macro_turned.odb
$inst setOrient $saved_orient
$inst setLocation $saved_x $saved_y
$inst setPlacementStatus $saved_status

# CELL ON A HALO
set macro_box [[first_macro] getBBox]
foreach cell [$block getInsts] {
  if { [[$cell getMaster] getType] == "CORE" && [$cell getPlacementStatus] ni {LOCKED FIRM COVER} } {
    break
  }
}
set saved_location [$cell getLocation]
set saved_status [$cell getPlacementStatus]
$cell setLocation [$macro_box xMin] [expr { [$macro_box yMin] - round(0.54 * $units) }]
$cell setPlacementStatus PLACED
write_db $::env(CASE_DIR)/cell_on_halo.odb
$cell setLocation {*}$saved_location
$cell setPlacementStatus $saved_status

# ROW ON A HALO
set row [lindex [$block getRows] 0]
set site [$row getSite]
set macro_box [[first_macro] getBBox]
set extra [odb::dbRow_create $block row_on_halo_case $site [$macro_box xMin] \
  [expr { [$macro_box yMin] - [$site getHeight] }] R0 HORIZONTAL 4 [$site getWidth]]
write_db $::env(CASE_DIR)/row_on_halo.odb
odb::dbRow_destroy $extra

# PLAIN FLIP-FLOP
set master [[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_R]
odb::dbInst_create $block $master plain_flop_case
write_db $::env(CASE_DIR)/plain_flop.odb
odb::dbInst_destroy [$block findInst plain_flop_case]

# PIN MOVED
set bterm [$block findBTerm "ft_in\[0\]"]
set pin [lindex [$bterm getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set coordinates [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
odb::dbBox_destroy $box
lassign $coordinates x0 y0 x1 y1
set shift [expr { round(0.864 * $units) }]
odb::dbBox_create $pin $layer [expr { $x0 + $shift }] $y0 [expr { $x1 + $shift }] $y1
write_db $::env(CASE_DIR)/pin_moved.odb
