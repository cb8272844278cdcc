source [file join [file dirname [info script]] targets_common.tcl]
source [file join [file dirname [info script]] power_plan.tcl]

# DESIGN AT THE TYPICAL CORNER
foreach lib [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}
read_db [target_database]
set block [ord::get_db_block]
set level [$block getName]

# Without extracted parasitics the database is taken as placed only, with ideal clocks,
# because the flops' internal power at the slew of an unbuilt clock net is far off the tables.
if { [info exists ::env(TARGET_SPEF)] && $::env(TARGET_SPEF) != "" } {
  read_spef $::env(TARGET_SPEF)
  set parasitics "extracted parasitics"
  set ::clock_tree_built 1
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  set parasitics "placement estimates and ideal clocks"
  set ::clock_tree_built 0
}
read_sdc $::env(TARGET_SDC)

# ACTIVITY
# A workload dump is read where one is given. Otherwise every input toggles 0.1 times a cycle
# and the timer propagates it through the logic.
if { [info exists ::env(TARGET_VCD)] && $::env(TARGET_VCD) != "" } {
  read_vcd -scope $::env(TARGET_VCD_SCOPE) $::env(TARGET_VCD)
  set activity "the activity of [file tail $::env(TARGET_VCD)]"
} else {
  set_power_activity -input -activity 0.1 -duty 0.5
  set activity "default activity of 0.1 at the inputs"
}

# MACRO POWER
# Every SRAM draws TARGET_SRAM_MW while active, 2 mW in the plan. At the top, each partition
# draws what its own targets report.
set sram_watts [expr { $::env(TARGET_SRAM_MW) / 1000.0 }]
set partition_watts ""
if { $level == "rbb_top" } {
  if { [info exists ::env(TARGET_SLICE_REPORT)] && [file exists $::env(TARGET_SLICE_REPORT)] } {
    set report [open $::env(TARGET_SLICE_REPORT)]
    foreach line [split [read $report] "\n"] {
      if { [regexp {^FIGURE ir_power_mw (\S+)$} $line match value] } {
        set partition_watts [expr { $value / 1000.0 }]
      }
    }
    close $report
  }
  if { $partition_watts == "" } {
    target_fail ir_VDD "no power figure of the partition"
    target_fail ir_VSS "no power figure of the partition"
    targets_done
  }
}
set scene [sta::cmd_scene]
set logic_watts 0.0
set macro_watts 0.0
set srams 0
set partitions 0
set macro_masters [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] == "BLOCK" } {
    if { [string match fakeram* [$master getName]] } {
      set watts $sram_watts
      incr srams
    } elseif { [$master getName] == "rbb_slice" } {
      set watts $partition_watts
      incr partitions
    } else {
      target_fail ir_VDD "no power figure for macro [$inst getName] ([$master getName])"
      target_fail ir_VSS "no power figure for macro [$inst getName] ([$master getName])"
      targets_done
    }
    set_pdnsim_inst_power -inst [$inst getName] -power $watts
    dict set macro_masters [$master getName] 1
    set macro_watts [expr { $macro_watts + $watts }]
  }
}
foreach inst [sta::network_leaf_instances] {
  set cell [get_property $inst ref_name]
  if { ![dict exists $macro_masters $cell] } {
    set logic_watts [expr { $logic_watts + [lindex [sta::instance_power $inst $scene] 3] }]
  }
}
set total_mw [expr { 1000.0 * ($logic_watts + $macro_watts) }]
target_figure ir_power_mw [format %.3f $total_mw]
set power_note [format "%.1f mW: %.1f mW of cells at %s with %s, %.1f mW of macros" $total_mw \
  [expr { 1000.0 * $logic_watts }] $activity $parasitics [expr { 1000.0 * $macro_watts }]]
if { $srams > 0 } {
  append power_note [format " (%d SRAMs at %g mW)" $srams $::env(TARGET_SRAM_MW)]
}
if { $partitions > 0 } {
  append power_note [format " (%d partitions at %.1f mW)" $partitions [expr { 1000.0 * $partition_watts }]]
}

# RESISTANCE
# The platform gives M8 and M9 no resistance. Their values are those of the platform's
# extraction rules at the minimum width.
set_layer_rc -layer M8 -resistance 8.44656e-03
set_layer_rc -layer M9 -resistance 8.89465e-03

# SUPPLY SOURCES
# The solver feeds a net at all of its pins. The pins therefore become plain straps, and one
# new pin covers the pieces of those straps where the supply really enters: the given shapes
# on the given layer, cut to the given windows. It returns the windows that met no strap.
proc feed_net { net layer_name windows } {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set straps {}
  set wire [odb::dbSWire_create $net ROUTED]
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
      }
      odb::dbBPin_destroy $bpin
    }
  }
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if { ![$shape isVia] && [$shape getTechLayer] == $layer } {
        lappend straps [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  set bterm [lindex [$net getBTerms] 0]
  if { $bterm == "" } {
    set bterm [odb::dbBTerm_create $net [$net getName]]
  }
  set bpin [odb::dbBPin_create $bterm]
  set missed {}
  foreach window $windows {
    lassign $window wx0 wy0 wx1 wy1
    set pieces 0
    foreach strap [lsort -unique $straps] {
      lassign $strap x0 y0 x1 y1
      set x0 [expr { max($x0, $wx0) }]
      set y0 [expr { max($y0, $wy0) }]
      set x1 [expr { min($x1, $wx1) }]
      set y1 [expr { min($y1, $wy1) }]
      if { $x0 < $x1 && $y0 < $y1 } {
        odb::dbBox_create $bpin $layer $x0 $y0 $x1 $y1
        incr pieces
      }
    }
    if { $pieces == 0 } {
      lappend missed $window
    }
  }
  $bpin setPlacementStatus FIRM
  return $missed
}

# A partition's M5 strap pins are fed by the top's via stacks, where the top's M8 straps of
# the same rail cross them.
proc partition_windows { name } {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set low {}
  set high {}
  foreach bpin [[$block findBTerm VDD] getBPins] {
    foreach box [$bpin getBoxes] {
      if { [[$box getTechLayer] getName] == "M5" } {
        lappend low [$box yMin]
        lappend high [$box yMax]
      }
    }
  }
  set straps [partition_straps $name [expr { [tcl::mathfunc::min {*}$low] / double($units) }] \
    [expr { [tcl::mathfunc::max {*}$high] / double($units) }] [expr { [$die dy] / double($units) }]]
  set windows {}
  foreach strap $straps {
    lassign $strap bottom top
    lappend windows [list [$die xMin] [expr { [$die yMin] + round($bottom * $units) }] [$die xMax] \
      [expr { [$die yMin] + round($top * $units) }]]
  }
  return $windows
}

# The top is fed at the bump grid of the power plan, at the feed points that
# flow/scripts/bump_sources.tcl writes for sign-off (TARGET_BUMP_SOURCES): each point is
# a 2 um square on an M9 strap of its rail under a pad.
proc bump_windows { name } {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  if { ![info exists ::env(TARGET_BUMP_SOURCES)] || ![file exists $::env(TARGET_BUMP_SOURCES)] } {
    error "no bump feed points (TARGET_BUMP_SOURCES)"
  }
  set file [open $::env(TARGET_BUMP_SOURCES)]
  set windows {}
  set current ""
  foreach line [split [read $file] "\n"] {
    if { [regexp {^sources\.(\S+) = } $line match rail] } {
      set current $rail
    } elseif { [regexp {^\]} $line] } {
      set current ""
    } elseif { $current == $name } {
      if { ![regexp {^\s*\["M9", ([-0-9.]+), ([-0-9.]+)\],$} $line match x y] } {
        close $file
        error "unparsed line in $::env(TARGET_BUMP_SOURCES): $line"
      }
      set x [expr { round($x * $units) }]
      set y [expr { round($y * $units) }]
      lappend windows [list [expr { $x - $units }] [expr { $y - $units }] [expr { $x + $units }] [expr { $y + $units }]]
    }
  }
  close $file
  if { [llength $windows] == 0 } {
    error "no feed points of $name in $::env(TARGET_BUMP_SOURCES)"
  }
  return $windows
}

# ANALYSIS
set volts $::env(TC_VOLTAGE)
set work $::env(TARGET_WORK_DIR)
file mkdir $work
foreach net [$block getNets] {
  if { [$net getSigType] == "POWER" } {
    set_pdnsim_net_voltage -net [$net getName] -voltage $volts
  } elseif { [$net getSigType] == "GROUND" } {
    set_pdnsim_net_voltage -net [$net getName] -voltage 0
  }
}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if { $net == "NULL" } {
    target_fail ir_$name "no net $name"
    continue
  }
  if { $level == "rbb_top" } {
    set windows [bump_windows $name]
    set missed [feed_net $net M9 $windows]
    set sources "[llength $windows] feed points under the bumps"
  } else {
    set windows [partition_windows $name]
    set missed [feed_net $net M5 $windows]
    set sources "M5 straps under [llength $windows] M8 straps of the top"
  }
  if { [llength $missed] > 0 } {
    target_fail ir_$name "$sources, [llength $missed] of them over no strap of $name"
    continue
  }

  set voltage_file $work/ir_$name.csv
  file delete $voltage_file
  if { [catch { analyze_power_grid -net $name -voltage_file $voltage_file } message] } {
    target_fail ir_$name "analyze_power_grid stopped: $message"
    continue
  }
  if { ![file exists $voltage_file] } {
    target_fail ir_$name "analyze_power_grid wrote no voltages"
    continue
  }

  # worst supply at any cell or macro pin
  set nominal [expr { $name == "VDD" ? $volts : 0.0 }]
  set worst 0.0
  set where ""
  set readings 0
  set table [open $voltage_file]
  gets $table
  while { [gets $table line] >= 0 } {
    set fields [split $line ,]
    set drop [expr { abs([lindex $fields end] - $nominal) }]
    incr readings
    if { $drop > $worst } {
      set worst $drop
      set where [lindex $fields 0]
    }
  }
  close $table
  if { $readings == 0 } {
    target_fail ir_$name "no pin voltages in $voltage_file"
    continue
  }
  set share [expr { 100.0 * $worst / $volts }]
  target_figure ir_drop_${name}_pct [format %.3f $share]
  set summary [format "worst %.2f mV (%.2f%% of %.2f V) at %s, fed at %s, %s" [expr { 1000 * $worst }] \
    $share $volts $where $sources $power_note]
  if { $share > 1.5 } {
    target_fail ir_$name "$summary, over 1.5%"
  } else {
    target_pass ir_$name $summary
  }
}

targets_done
