set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set center_x [expr {$die_width / 2}]
set center_y [expr {$die_height / 2}]
set spine $::env(TOP_SPINE_WIDTH)
set channel $::env(TOP_CHANNEL_WIDTH)

# PARTITIONS

# Slice s sits in column s / 4 (west first) and row s % 4 (north first). The
# east column is mirrored about Y so that both columns face the spine with
# their pin edge.
set partitions {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "rbb_slice" } {
    continue
  }
  if { ![regexp {u_slice(\d+)$} [$inst getName] -> slice] } {
    utl::error FLW 801 "Partition [$inst getName] has no slice number."
  }
  dict set partitions $slice $inst
}
if { [dict size $partitions] != 8 } {
  utl::error FLW 802 "Expected 8 rbb_slice partitions, found [dict size $partitions]."
}

set master [[dict get $partitions 0] getMaster]
set partition_width [expr {[$master getWidth] / double($dbu)}]
set partition_height [expr {[$master getHeight] / double($dbu)}]
set stack_bottom [expr {$center_y - (4 * $partition_height + 3 * $channel) / 2}]

dict for {slice inst} $partitions {
  set column [expr {$slice / 4}]
  set row [expr {$slice % 4}]
  if { $column == 0 } {
    set x [expr {$center_x - $spine / 2 - $partition_width}]
    set orientation R0
  } else {
    set x [expr {$center_x + $spine / 2}]
    set orientation MY
  }
  set y [expr {$stack_bottom + (3 - $row) * ($partition_height + $channel)}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus LOCKED
}

# PORTS
proc pin_center { inst pin_name } {
  set box [[$inst findITerm $pin_name] getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Spread ports over one side edge on M4 tracks, centred on a height.
proc place_on_side { names side center pitch } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set x [expr {$side eq "west" ? 0 : [[$block getDieArea] xMax] / double($dbu)}]
  set first [expr {$center - ([llength $names] - 1) * $pitch / 2.0}]
  set index 0
  foreach name $names {
    set y [expr {0.012 + round(($first + $index * $pitch - 0.012) / 0.048) * 0.048}]
    place_pin -pin_name $name -layer M4 -location [list $x $y] -pin_size {0.192 0.024} \
      -force_to_die_boundary
    incr index
  }
}

proc port_names { pattern } {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_full_name $port]
  }
  return [lsort -dictionary $names]
}

# The feature bus runs straight through each column, so every top port bit
# stands at the x of the pin it feeds or leaves.
foreach {slice base} {0 0 4 256} {
  set north [dict get $partitions $slice]
  set south [dict get $partitions [expr {$slice + 3}]]
  for {set bit 0} {$bit < 256} {incr bit} {
    set top_bit [expr {$base + $bit}]
    lassign [pin_center $north "ft_in\[$bit\]"] x
    place_pin -pin_name "ft_in\[$top_bit\]" -layer M5 -location [list $x $die_height] \
      -pin_size {0.024 0.192} -force_to_die_boundary
    lassign [pin_center $south "ft_out\[$bit\]"] x
    place_pin -pin_name "ft_out\[$top_bit\]" -layer M5 -location [list $x 0] \
      -pin_size {0.024 0.192} -force_to_die_boundary
  }
}

# The clock enters at the middle channel, on the line of the H-tree root.
place_on_side {clk} west $center_y 0.048

# Stream and APB ports sit around the middle, where ingest, merge and the
# registers are placed in the spine. Scan ports of slices s and s + 4 face
# row s.
set middle_pitch 0.288
set top_scan {}
for {set bit 64} {$bit < 68} {incr bit} {
  lappend top_scan "scan_in\[$bit\]" "scan_out\[$bit\]"
}
set west_upper [concat [port_names rst_n] [port_names scan_en] [port_names scan_mode] \
  [port_names vox_*] $top_scan]
set west_lower [concat [port_names pclk] [port_names presetn] [port_names paddr*] \
  [port_names psel] [port_names penable] [port_names pwrite] [port_names pwdata*] \
  [port_names prdata*] [port_names pready] [port_names pslverr]]
set upper_center [expr {$center_y + $channel / 2 + 1 + [llength $west_upper] * $middle_pitch / 2}]
set lower_center [expr {$center_y - $channel / 2 - 1 - [llength $west_lower] * $middle_pitch / 2}]
place_on_side $west_upper west $upper_center $middle_pitch
place_on_side $west_lower west $lower_center $middle_pitch

for {set row 0} {$row < 4} {incr row} {
  set names {}
  foreach slice [list $row [expr {$row + 4}]] {
    for {set bit [expr {8 * $slice}]} {$bit < 8 * $slice + 8} {incr bit} {
      lappend names "scan_in\[$bit\]" "scan_out\[$bit\]"
    }
  }
  set row_center [expr {$stack_bottom + (3 - $row) * ($partition_height + $channel) \
    + $partition_height / 2}]
  place_on_side $names west $row_center 0.768
}

place_on_side [concat [port_names rb_valid] [port_names rb_ready] [port_names rb_data*]] \
  east $center_y $middle_pitch

set unplaced {}
foreach bterm [$block getBTerms] {
  if { [$bterm getFirstPinPlacementStatus] eq "NONE" } {
    lappend unplaced [$bterm getName]
  }
}
if { [llength $unplaced] > 0 } {
  utl::error FLW 803 "Ports without a place: $unplaced"
}
