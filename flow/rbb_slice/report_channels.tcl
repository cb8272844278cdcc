source $::env(SLICE_DIR)/sram_row.tcl
read_db $::env(RESULTS_DIR)/$::env(REPORT_ODB)

# CHANNEL DENSITY
# Cell area over the area of each pin channel beside the SRAMs. The channels must keep room
# for the hold buffers of the SRAM inputs, which the clock tree stage adds.
set block [ord::get_db_block]
set core [$block getCoreArea]
lassign [slice_sram_row [expr { [$core xMax] - [slice_dbu $::env(SLICE_EAST_STRIP)] }]] placements channels
set bottom [expr { [$core yMax] - [slice_sram_height] }]

set lines {}
foreach channel $channels {
  lassign $channel west east
  set area 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master getType] == "BLOCK" || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]] } {
      continue
    }
    set box [$inst getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
    if { $x > $west && $x < $east && $y > $bottom } {
      set area [expr { $area + [$master getArea] }]
    }
  }
  lappend lines [format "channel %.3f to %.3f um: density %.1f%%" [slice_microns $west] \
    [slice_microns $east] [expr { 100.0 * $area / (double($east - $west) * ([$core yMax] - $bottom)) }]]
}

set report [open $::env(REPORT_FILE) w]
puts $report [join $lines "\n"]
close $report
puts [join $lines "\n"]
