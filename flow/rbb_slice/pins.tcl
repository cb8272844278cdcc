source $::env(SLICE_DIR)/sram_row.tcl

set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set pin_length 0.24

proc slice_tracks { layer axis low high } {
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  lassign [$grid getGridPattern$axis 0] origin count step
  set tracks {}
  for { set i 0 } { $i < $count } { incr i } {
    set track [expr { $origin + $i * $step }]
    if { $track >= $low && $track <= $high } {
      lappend tracks $track
    }
  }
  return $tracks
}

# Evenly spread count picks from a list, in its order.
proc slice_spread { items count } {
  set picks {}
  set available [llength $items]
  if { $count > $available } {
    utl::error FLW 940 "$count pins but only $available tracks."
  }
  for { set i 0 } { $i < $count } { incr i } {
    lappend picks [lindex $items [expr { int(($i + 0.5) * $available / $count) }]]
  }
  return $picks
}

proc slice_bus_bits { pattern } {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if { [string match $pattern [$bterm getName]] } {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

# FEATURE BUS
# ft_in and ft_out run straight through the partition on M5, which is also the only layer
# over the SRAMs. Their tracks lie over the SRAM bodies, clear of the power straps, so that
# the channels keep their M5 tracks for the SRAM pins. Bit i has the same x on both edges.
# pdngen centres the first strap of a pair on the offset.
lassign [slice_sram_row [expr { [$core xMax] - [slice_dbu $::env(SLICE_EAST_STRIP)] }]] placements channels
set margin [slice_dbu 0.084]
set strap_width [slice_dbu $::env(SLICE_STRAP_WIDTH)]
set strap_spacing [slice_dbu $::env(SLICE_STRAP_SPACING)]
set strap_pitch [slice_dbu $::env(SLICE_STRAP_PITCH)]
set strap_start [expr { [slice_dbu $::env(SLICE_STRAP_OFFSET)] - $strap_width / 2 }]
set strap_pair [expr { 2 * $strap_width + $strap_spacing }]

set feature_tracks {}
foreach placement $placements {
  lassign $placement inst x orient
  set width [[$inst getMaster] getWidth]
  foreach track [slice_tracks M5 X [expr { $x + $margin }] [expr { $x + $width - $margin }]] {
    set phase [expr { ($track - [$core xMin] - $strap_start) % $strap_pitch }]
    if { $phase <= $strap_pair + $margin || $phase >= $strap_pitch - $margin } {
      continue
    }
    lappend feature_tracks $track
  }
}
set feature_tracks [lsort -integer -unique $feature_tracks]

set inputs [slice_bus_bits "ft_in*"]
set outputs [slice_bus_bits "ft_out*"]
if { [llength $inputs] != [llength $outputs] } {
  utl::error FLW 941 "[llength $inputs] ft_in bits but [llength $outputs] ft_out bits."
}
foreach input $inputs output $outputs x [slice_spread $feature_tracks [llength $inputs]] {
  set x [slice_microns $x]
  place_pin -pin_name $input -layer M5 -location [list $x [slice_microns [$die yMax]]] \
    -pin_size [list 0.024 $pin_length] -force_to_die_boundary
  place_pin -pin_name $output -layer M5 -location [list $x [slice_microns [$die yMin]]] \
    -pin_size [list 0.024 $pin_length] -force_to_die_boundary
}

# EAST EDGE
# The clock pin sits at mid-height, where the tree's tap meets it. The other pins fill the
# edge below the SRAM row, grouped by interface from the top down, and reach the logic
# without crossing the row.
set east [slice_microns [$die xMax]]
set middle [expr { ([$die yMin] + [$die yMax]) / 2 }]
set clock_y ""
foreach track [slice_tracks M4 Y [expr { $middle - [slice_dbu 0.5] }] [expr { $middle + [slice_dbu 0.5] }]] {
  if { $clock_y == "" || abs($track - $middle) < abs($clock_y - $middle) } {
    set clock_y $track
  }
}
place_pin -pin_name clk -layer M4 -location [list $east [slice_microns $clock_y]] \
  -pin_size [list $pin_length 0.024] -force_to_die_boundary

set row_bottom [expr { [$core yMax] - [slice_sram_height] }]
set band_top [expr { $row_bottom - [slice_dbu $::env(MACRO_ROWS_HALO_Y)] }]
set band_tracks {}
foreach track [lsort -integer -decreasing [slice_tracks M4 Y [$core yMin] $band_top]] {
  if { abs($track - $clock_y) > [slice_dbu 0.2] } {
    lappend band_tracks $track
  }
}

set east_pins {}
set placed [concat clk $inputs $outputs]
foreach prefix $::env(SLICE_EAST_PIN_ORDER) {
  foreach name [slice_bus_bits "${prefix}*"] {
    if { $name ni $placed } {
      lappend east_pins $name
      lappend placed $name
    }
  }
}
foreach bterm [$block getBTerms] {
  if { [$bterm getName] ni $placed && [$bterm getSigType] == "SIGNAL" } {
    utl::error FLW 942 "Port [$bterm getName] has no edge."
  }
}
foreach name $east_pins y [slice_spread $band_tracks [llength $east_pins]] {
  place_pin -pin_name $name -layer M4 -location [list $east [slice_microns $y]] \
    -pin_size [list $pin_length 0.024] -force_to_die_boundary
}
utl::info FLW 943 "Placed [llength $inputs] feature-bus bits on [llength $feature_tracks] M5 tracks\
  and [llength $east_pins] east pins on [llength $band_tracks] M4 tracks."
