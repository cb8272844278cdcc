source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPORT_STAGE).odb $::env(REPORT_STAGE).sdc
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [expr { double([$block getDbUnitsPerMicron]) }]
set die [$block getDieArea]
set report [open $::env(REPORT_FILE) w]

proc line { args } {
  upvar report report
  puts $report [format {*}$args]
}

# OUTLINE AND PARTITIONS
line "die %.3f x %.3f um" [expr { [$die dx] / $dbu }] [expr { [$die dy] / $dbu }]
set partitions {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "rbb_slice" } {
    lappend partitions $inst
  }
}
set west_edge 0
set east_edge [$die xMax]
set rows {}
foreach inst [lsort -command { apply { { a b } { string compare [$a getName] [$b getName] } } } $partitions] {
  set box [$inst getBBox]
  line "%-9s %-3s at (%.3f, %.3f) to (%.3f, %.3f)" [$inst getName] [$inst getOrient] \
    [expr { [$box xMin] / $dbu }] [expr { [$box yMin] / $dbu }] \
    [expr { [$box xMax] / $dbu }] [expr { [$box yMax] / $dbu }]
  if { [$inst getOrient] eq "R0" } {
    set west_edge [expr { max($west_edge, [$box xMax]) }]
  } else {
    set east_edge [expr { min($east_edge, [$box xMin]) }]
  }
  lappend rows [list [$box yMin] [$box yMax]]
}
line "spine %.3f um" [expr { ($east_edge - $west_edge) / $dbu }]
set rows [lsort -unique -index 0 -integer $rows]
set channels {}
for { set i 1 } { $i < [llength $rows] } { incr i } {
  lappend channels [format %.3f [expr { ([lindex $rows $i 0] - [lindex $rows [expr { $i - 1 }] 1]) / $dbu }]]
}
line "channels %s um" [join $channels ", "]
set lefts {}
set rights {}
foreach inst $partitions {
  lappend lefts [[$inst getBBox] xMin]
  lappend rights [[$inst getBBox] xMax]
}
line "edge strips west %.3f, east %.3f, south %.3f, north %.3f um" \
  [expr { [tcl::mathfunc::min {*}$lefts] / $dbu }] \
  [expr { ([$die xMax] - [tcl::mathfunc::max {*}$rights]) / $dbu }] \
  [expr { [lindex $rows 0 0] / $dbu }] [expr { ([$die yMax] - [lindex $rows end 1]) / $dbu }]

# CELLS
set cell_area 0
set cells 0
set over_partitions 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] eq "BLOCK" } {
    continue
  }
  incr cells
  set cell_area [expr { $cell_area + [$master getArea] }]
  set box [$inst getBBox]
  foreach partition $partitions {
    set outline [$partition getBBox]
    if { [$box xMin] < [$outline xMax] && [$box xMax] > [$outline xMin] \
      && [$box yMin] < [$outline yMax] && [$box yMax] > [$outline yMin] } {
      incr over_partitions
    }
  }
}
set free_area 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set free_area [expr { $free_area + double([$box dx]) * [$box dy] }]
}
line "standard cells %d, %.1f um2, %.1f%% of the %.1f um2 of rows" $cells \
  [expr { $cell_area / $dbu / $dbu }] [expr { 100.0 * $cell_area / $free_area }] \
  [expr { $free_area / $dbu / $dbu }]
line "cells over a partition %d" $over_partitions

# SPINE CROSSING
# Signal nets with pins on both sides of the die's horizontal centre line.
set middle [expr { ([$die yMin] + [$die yMax]) / 2 }]
set crossing 0
foreach net [$block getNets] {
  if { [$net getSigType] ne "SIGNAL" } {
    continue
  }
  set above 0
  set below 0
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if { !$found } {
      set box [[$iterm getInst] getBBox]
      set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
    }
    if { $y > $middle } { set above 1 } else { set below 1 }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    if { [$box yMin] > $middle } { set above 1 } else { set below 1 }
  }
  if { $above && $below } {
    incr crossing
  }
}
line "signal nets crossing the centre line %d" $crossing

# TIMING
foreach corner $::env(CORNERS) {
  line "%s: setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps" $corner \
    [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] \
    [sta::worst_slack -min -scene $corner]
}
close $report

report_checks -path_delay max -group_path_count 5 -scenes slow -format end \
  > $::env(REPORT_FILE).paths
report_checks -path_delay max -scenes slow -fields {slew cap fanout} \
  >> $::env(REPORT_FILE).paths
puts [exec cat $::env(REPORT_FILE)]
