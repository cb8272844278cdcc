set database $::env(TARGET_ODB)
if { [file pathtype $database] != "absolute" } {
  set database $::env(RESULTS_DIR)/$database
}
read_db $database
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set failures {}

proc target_fail { target message } {
  global failures
  lappend failures $target
  puts "TARGET $target FAIL: $message"
}

proc target_pass { target message } {
  puts "TARGET $target PASS: $message"
}

proc microns { value } {
  global units
  return [expr { double($value) / $units }]
}

proc within { value low high } {
  return [expr { $value >= $low && $value <= $high }]
}

set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] == "BLOCK" } {
    lappend macros $inst
  } elseif { [$master getType] == "CORE" } {
    lappend cells $inst
  }
}

# UTILISATION AND ASPECT
# The core is sized for 54% at synthesis, so placement may add repair buffers on top.
set cell_area 0.0
foreach inst $cells {
  set master [$inst getMaster]
  set cell_area [expr { $cell_area + [microns [$master getWidth]] * [microns [$master getHeight]] }]
}
set macro_area 0.0
foreach inst $macros {
  set box [$inst getBBox]
  set macro_area [expr { $macro_area + [microns [$box getDX]] * [microns [$box getDY]] }]
}
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]
set utilisation [expr { ($cell_area + $macro_area) / ($core_width * $core_height) }]
set summary [format "%.1f%% of a %.2f x %.2f um core" [expr { 100 * $utilisation }] $core_width $core_height]
if { $::env(SLICE_UTILIZATION) != 0.54 } {
  target_fail utilisation "the flow sizes the core for $::env(SLICE_UTILIZATION), not 0.54"
} elseif { ![within $utilisation 0.50 0.62] } {
  target_fail utilisation "$summary, outside 50% to 62%"
} else {
  target_pass utilisation $summary
}

set aspect [expr { $core_width / $core_height }]
if { ![within $aspect 1.8 2.6] } {
  target_fail aspect [format "width over height is %.2f, not about 2" $aspect]
} else {
  target_pass aspect [format "width over height %.2f" $aspect]
}

# MACRO ROW
# Twelve SRAMs flush with the north edge, in facing pairs: MY with its pins east, then the
# pin channel, then R0 with its pins west. From the east edge: table, store, list.
set row [lsort -command { apply { { a b } {
  expr { [[$a getBBox] xMin] - [[$b getBBox] xMin] }
} } } $macros]
set problems {}
if { [llength $row] != 12 } {
  lappend problems "[llength $row] macros, not 12"
}
set track [expr { round(0.048 * $units) }]
set index 0
foreach inst $row {
  incr index
  set box [$inst getBBox]
  if { [$core yMax] - [$box yMax] > $track } {
    lappend problems "[$inst getName] is not flush with the north edge"
  }
  set wanted [expr { $index % 2 == 1 ? "MY" : "R0" }]
  if { [$inst getOrient] != $wanted } {
    lappend problems "[$inst getName] is [$inst getOrient], not $wanted"
  }
}
set order {}
foreach inst [lreverse $row] {
  foreach group {hash_table rb_store coord_list} {
    if { [string match "*${group}*" [$inst getName]] && [lindex $order end] != $group } {
      lappend order $group
    }
  }
}
if { $order != {hash_table rb_store coord_list} } {
  lappend problems "groups from the east edge are $order"
}
if { [llength $problems] > 0 } {
  target_fail macros "[llength $problems] problems: [lrange $problems 0 3]"
} else {
  target_pass macros "12 SRAMs on the north edge in six MY/R0 pairs, ordered $order from the east"
}

# KEEP-OUTS
# The rows stop at each SRAM's halo, where its pins' hold buffers and wires go. Global
# placement may still spread cells over a halo, so cells are judged only on a legal
# placement (TARGET_LEGAL=1).
set halo_x [expr { round($::env(MACRO_ROWS_HALO_X) * $units) }]
set halo_y [expr { round($::env(MACRO_ROWS_HALO_Y) * $units) }]
set halos {}
foreach inst $macros {
  set box [$inst getBBox]
  lappend halos [list [$inst getName] [expr { [$box xMin] - $halo_x }] [expr { [$box yMin] - $halo_y }] \
    [expr { [$box xMax] + $halo_x }] [expr { [$box yMax] + $halo_y }]]
}
set problems {}
foreach row [$block getRows] {
  set row_box [$row getBBox]
  foreach halo $halos {
    lassign $halo name x0 y0 x1 y1
    if { [$row_box xMin] < $x1 && [$row_box xMax] > $x0 && [$row_box yMin] < $y1 && [$row_box yMax] > $y0 } {
      lappend problems "row [$row getName] runs into the halo of $name"
    }
  }
}
set legal [expr { [info exists ::env(TARGET_LEGAL)] && $::env(TARGET_LEGAL) }]
if { $legal } {
  foreach cell $cells {
    if { ![$cell isPlaced] } {
      continue
    }
    set cell_box [$cell getBBox]
    foreach halo $halos {
      lassign $halo name x0 y0 x1 y1
      if { [$cell_box xMin] < $x1 && [$cell_box xMax] > $x0 && [$cell_box yMin] < $y1 && [$cell_box yMax] > $y0 } {
        lappend problems "[$cell getName] on the halo of $name"
      }
    }
  }
}
if { [llength $problems] > 0 } {
  target_fail keepouts "[llength $problems] problems, such as [lindex $problems 0]"
} elseif { $legal } {
  target_pass keepouts "no row and no cell within the SRAM halos"
} else {
  target_pass keepouts "no row within the SRAM halos; cells are judged once legal"
}

# PIN SIDES
# ft_in on the north edge and ft_out on the south, on M5 and bit-aligned. Every other
# signal pin on the east edge on M4, the clock at mid-height.
set problems {}
set feature_x {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  set pin [lindex [$bterm getBPins] 0]
  if { $pin == "" } {
    lappend problems "$name has no pin"
    continue
  }
  set box [$pin getBBox]
  set layer [[lindex [$pin getBoxes] 0] getTechLayer]
  set layer [$layer getName]
  if { [string match "ft_in*" $name] } {
    set side north
    set wanted_layer M5
    dict set feature_x [string range $name 5 end] in [$box xMin]
  } elseif { [string match "ft_out*" $name] } {
    set side south
    set wanted_layer M5
    dict set feature_x [string range $name 6 end] out [$box xMin]
  } else {
    set side east
    set wanted_layer M4
  }
  set on_side [dict create \
    north [expr { [$box yMax] == [$die yMax] }] \
    south [expr { [$box yMin] == [$die yMin] }] \
    east [expr { [$box xMax] == [$die xMax] }]]
  if { ![dict get $on_side $side] || $layer != $wanted_layer } {
    lappend problems "$name on $layer, not on the $side edge on $wanted_layer"
  }
  if { $name == "clk" } {
    set middle [expr { ([$box yMin] + [$box yMax]) / 2.0 }]
    set centre [expr { ([$die yMin] + [$die yMax]) / 2.0 }]
    if { abs($middle - $centre) > 0.1 * [$die dy] } {
      lappend problems [format "clk at %.2f um, not near mid-height %.2f" [microns $middle] [microns $centre]]
    }
  }
}
dict for { bit sides } $feature_x {
  if { ![dict exists $sides in] || ![dict exists $sides out] } {
    lappend problems "ft bit $bit has one side only"
  } elseif { [dict get $sides in] != [dict get $sides out] } {
    lappend problems "ft bit $bit is not at the same x on both edges"
  }
}
if { [llength $problems] > 0 } {
  target_fail pins "[llength $problems] problems: [lrange $problems 0 3]"
} else {
  target_pass pins "[llength [$block getBTerms]] pins on their planned edges and layers"
}

# SCAN
# Every flip-flop is a scan flop. Chains are counted once they are stitched.
set plain 0
set scan 0
foreach inst $cells {
  set name [[$inst getMaster] getName]
  if { [string match "SDF*" $name] } {
    incr scan
  } elseif { [string match "DFF*" $name] || [string match "DHL*" $name] } {
    incr plain
  }
}
if { $plain > 0 || $scan == 0 } {
  target_fail scan "$plain plain flip-flops beside $scan scan flops"
} else {
  target_pass scan "$scan flip-flops, all scan flops"
}

# ROUTING LAYERS
# The partition routes on M1 to M5, which also carries its straps.
set top_layer $::env(MAX_ROUTING_LAYER)
set top_level [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
set problems {}
if { $top_layer != "M5" } {
  lappend problems "the flow routes up to $top_layer"
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if { ![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_level } {
        lappend problems "[$net getName] has a strap on [[$shape getTechLayer] getName]"
        break
      }
    }
  }
}
if { [llength $problems] > 0 } {
  target_fail layers "[lrange [lsort -unique $problems] 0 3]"
} else {
  target_pass layers "signals and straps on M1 to $top_layer"
}

if { [llength $failures] > 0 } {
  puts "TARGETS FAILED: [lsort -unique $failures]"
  exit 1
}
puts "TARGETS PASSED"
