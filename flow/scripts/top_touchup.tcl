# TOUCH-UP OF THE ROUTED TOP
# Run on 5_2_route.odb after the routed ECO's re-route (make top-touchup, between make top-eco
# and make top-final), with the extraction of the finished top (6_final.spef) as its
# parasitics. It mends the last misses that the re-route of the whole top leaves behind the
# routed ECO, with as little new routing as possible, and writes 5_2_route.odb again; fill,
# the final report and the GDS then run again.
#
# - Hold: every endpoint under TOP_TOUCHUP_HOLD_PS at FF, in the functional constraints with
#   the flow's shift-mode port lines (the flow SDC), gets its launching register swapped to
#   the next slower threshold flavour of the same cell (SL to L, L to R). The flavours share
#   one layout, so nothing is routed again. A swap that takes the register's worst setup
#   slack at SS under TOP_ECO_SETUP_MARGIN, or leaves the hold slack no better, is undone.
# - Input port slew: every input port whose net reaches a slew over TOP_TOUCHUP_PORT_SLEW_PS
#   at SS at one of its loads gets a buffer (TOP_TOUCHUP_PORT_BUFFER) beside the port. The
#   port's net and the buffer's new net are routed again (flow/scripts/eco_route_common.tcl).
#
# Why: the top run started at d427e48 ended its routed ECO with setup +12.6 ps and hold +11.3
# ps at SS, and sign-off read one scan input 0.26 ps short of hold at FF
# (u_xbar/g_output[2].g_queue[2].g_slot[1].stored[9], fed straight from its neighbour's QN)
# and one input port net at 320.8 ps against 320 (vox_data[9], 112 um from the west edge to
# its buffer beside u_ingest in the middle channel, 25.9 fF). The ECO repairs both kinds, but
# on the extraction from before its re-route, and repair_design does not buffer a net that a
# port drives.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_2_route.odb
if { [file exists $::env(PLATFORM_DIR)/derate.tcl] } {
  source $::env(PLATFORM_DIR)/derate.tcl
}
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FLOW_DIR)/scripts/eco_route_common.tcl
set block [ord::get_db_block]
set db [ord::get_db]

# PARASITICS AND CONSTRAINTS
# New nets get placement estimates; the extraction of the finished top overrides the rest.
proc touchup_parasitics { } {
  estimate_parasitics -placement
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(TOP_TOUCHUP_SPEF)
  }
}
touchup_parasitics
set ::clock_tree_built 1
source $::env(TOP_FLOW_SDC)
set slow [sta::find_scene slow]
set fast [sta::find_scene fast]
set hold_ps $::env(TOP_TOUCHUP_HOLD_PS)
set setup_ps $::env(TOP_ECO_SETUP_MARGIN)
set slew_ps $::env(TOP_TOUCHUP_PORT_SLEW_PS)

proc touchup_slack { label } {
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    utl::info FLW 900 [format "Touch-up %s, %s: setup WNS %.1f ps; hold WNS %.1f ps" $label $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
  }
}
touchup_slack before

# HOLD
proc slower_flavour { name } {
  foreach {from to} {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R} {
    if { [string match *$from $name] } {
      return [string range $name 0 end-[string length $from]]$to
    }
  }
  return ""
}

# The worst setup slack through any output of a cell, over both corners (the slow one
# binds), in ps.
proc worst_setup_from { cell } {
  set worst ""
  foreach pin [get_pins -of_objects $cell -filter "direction==output"] {
    set slack [get_property $pin slack_max]
    if { $slack != "" && ($worst == "" || $slack < $worst) } {
      set worst $slack
    }
  }
  return $worst
}

set swapped 0
# Path objects do not outlive a change of the netlist: the paths are read into names first.
set todo {}
foreach path [find_timing_paths -path_delay min -scenes $fast -group_path_count 100 \
  -slack_max $hold_ps] {
  lappend todo [list [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]] [get_property $path slack]]
}
foreach item $todo {
  lassign $item start_name end hold_before
  set start [get_pins $start_name]
  set cell [get_cells -of_objects $start]
  set inst [[sta::sta_to_db_pin $start] getInst]
  if { $inst == "NULL" } {
    utl::warn FLW 901 "Touch-up: no launching instance for the hold path to $end."
    continue
  }
  set master [$inst getMaster]
  set slower [slower_flavour [$master getName]]
  set new [expr { $slower == "" ? "NULL" : [$db findMaster $slower] }]
  if { $new == "NULL" } {
    utl::warn FLW 902 "Touch-up: [$inst getName] ([$master getName]) has no slower flavour; hold to $end stays at [format %.2f $hold_before] ps."
    continue
  }
  $inst swapMaster $new
  set setup_after [worst_setup_from $cell]
  set hold_after [get_property [get_pins $end] slack_min]
  if { ($setup_after != "" && $setup_after < $setup_ps) || $hold_after <= $hold_before } {
    $inst swapMaster $master
    utl::warn FLW 903 [format "Touch-up: %s to %s undone (setup at SS %s ps, hold to %s %.2f -> %.2f ps)." \
      [$inst getName] $slower $setup_after $end $hold_before $hold_after]
    continue
  }
  utl::info FLW 904 [format "Touch-up: %s %s -> %s; hold to %s %.2f -> %.2f ps, its worst setup at SS %s ps." \
    [$inst getName] [$master getName] $slower $end $hold_before $hold_after $setup_after]
  incr swapped
}

# INPUT PORT SLEW
set buffer_master [$db findMaster $::env(TOP_TOUCHUP_PORT_BUFFER)]
if { $buffer_master == "NULL" } {
  utl::error FLW 905 "Touch-up: no buffer master $::env(TOP_TOUCHUP_PORT_BUFFER)."
}
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set new_insts {}
set reroute {}
set index 0
foreach port [get_ports -filter "direction==input"] {
  set name [get_full_name $port]
  if { $name in $clock_ports } {
    continue
  }
  set sta_net [get_nets -quiet $name]
  if { $sta_net == "" } {
    continue
  }
  set worst 0.0
  foreach pin [get_pins -quiet -of_objects $sta_net -filter "direction==input"] {
    set worst [expr { max($worst, [get_property $pin slew_max]) }]
  }
  if { $worst <= $slew_ps } {
    continue
  }
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  set box [$bterm getBBox]
  set core [$block getCoreArea]
  set x [expr { min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$buffer_master getWidth]) }]
  set y [expr { min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$buffer_master getHeight]) }]
  set buffer [odb::dbInst_create $block $buffer_master touchup_port_buffer_$index]
  set out [odb::dbNet_create $block touchup_port_net_$index]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $out
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $out
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend new_insts $buffer
  lappend reroute $net $out
  utl::info FLW 906 [format "Touch-up: %s reached %.1f ps at SS; buffer touchup_port_buffer_%d beside the port." \
    $name $worst $index]
  incr index
}

# PLACEMENT
# Only the new buffers move: every other instance is held while they are legalised.
if { [llength $new_insts] > 0 } {
  set held {}
  foreach inst [$block getInsts] {
    if { $inst ni $new_insts && [$inst getPlacementStatus] == "PLACED" } {
      $inst setPlacementStatus FIRM
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  foreach inst $new_insts {
    lassign [$inst getLocation] x y
    utl::info FLW 907 [format "Touch-up: %s at (%.3f, %.3f) um." [$inst getName] \
      [expr { $x / double([$block getDbUnitsPerMicron]) }] [expr { $y / double([$block getDbUnitsPerMicron]) }]]
  }
  global_connect
}

# GUIDES
# The partitions block M2 to M5 (their own layers), so a net rerouted past one needs its
# guides on those layers outside the partitions, and M6 and M7 over them. This replaces the
# shared procedure's one box a layer: the bounding box of the net's pins, 1.5 um wider, on
# every layer named, cut on the layers below M6 into the pieces that no macro covers. (With
# one box on every layer, the first touch-up run routed the port buffer's net across u_slice1
# on M2 and M3: 111 shorts with the partition.)
proc eco_reroute_prepare { nets layer_names } {
  set block [ord::get_db_block]
  set margin [expr { round(1.5 * [$block getDbUnitsPerMicron]) }]
  set tech [[ord::get_db] getTech]
  set die [$block getDieArea]
  set macros {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getType] == "BLOCK" } {
      set box [$inst getBBox]
      lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach net $nets {
    if { [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
    foreach guide [$net getGuides] {
      odb::dbGuide_destroy $guide
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      lappend xs [$box xMin] [$box xMax]
      lappend ys [$box yMin] [$box yMax]
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend xs [$box xMin] [$box xMax]
      lappend ys [$box yMin] [$box yMax]
    }
    set x0 [expr { max([tcl::mathfunc::min {*}$xs] - $margin, [$die xMin]) }]
    set y0 [expr { max([tcl::mathfunc::min {*}$ys] - $margin, [$die yMin]) }]
    set x1 [expr { min([tcl::mathfunc::max {*}$xs] + $margin, [$die xMax]) }]
    set y1 [expr { min([tcl::mathfunc::max {*}$ys] + $margin, [$die yMax]) }]
    # The box cut along every macro edge inside it; a piece that no macro covers is open.
    set cuts_x [list $x0 $x1]
    set cuts_y [list $y0 $y1]
    foreach macro $macros {
      lassign $macro mx0 my0 mx1 my1
      foreach x [list $mx0 $mx1] { if { $x > $x0 && $x < $x1 } { lappend cuts_x $x } }
      foreach y [list $my0 $my1] { if { $y > $y0 && $y < $y1 } { lappend cuts_y $y } }
    }
    set cuts_x [lsort -integer -unique $cuts_x]
    set cuts_y [lsort -integer -unique $cuts_y]
    set open {}
    for { set i 0 } { $i < [llength $cuts_x] - 1 } { incr i } {
      for { set j 0 } { $j < [llength $cuts_y] - 1 } { incr j } {
        set px0 [lindex $cuts_x $i]
        set px1 [lindex $cuts_x [expr { $i + 1 }]]
        set py0 [lindex $cuts_y $j]
        set py1 [lindex $cuts_y [expr { $j + 1 }]]
        set covered 0
        foreach macro $macros {
          lassign $macro mx0 my0 mx1 my1
          if { $px0 >= $mx0 && $px1 <= $mx1 && $py0 >= $my0 && $py1 <= $my1 } {
            set covered 1
            break
          }
        }
        if { !$covered } {
          lappend open [list $px0 $py0 $px1 $py1]
        }
      }
    }
    # A pin on a partition's edge lies inside the partition's box: each pin gets a piece of
    # its own, 0.5 um wider, on every layer.
    set pad [expr { $margin / 3 }]
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      lappend open [list [expr { max([$box xMin] - $pad, [$die xMin]) }] \
        [expr { max([$box yMin] - $pad, [$die yMin]) }] [expr { min([$box xMax] + $pad, [$die xMax]) }] \
        [expr { min([$box yMax] + $pad, [$die yMax]) }]]
    }
    foreach name $layer_names {
      set layer [$tech findLayer $name]
      if { [$layer getRoutingLevel] >= 6 } {
        odb::dbGuide_create $net $layer $layer [odb::new_Rect $x0 $y0 $x1 $y1] 0
      } else {
        foreach piece $open {
          odb::dbGuide_create $net $layer $layer [odb::new_Rect {*}$piece] 0
        }
      }
    }
  }
}

# ROUTING
if { [llength $reroute] > 0 } {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  set layers {}
  foreach layer [[$db getTech] getLayers] {
    if { [$layer getType] == "ROUTING" && [$layer getRoutingLevel] >= 2 && [$layer getRoutingLevel] <= 7 } {
      lappend layers [$layer getName]
    }
  }
  # A round that leaves router markers starts another on the nets that they name, up to
  # three rounds. (In the second touch-up run the port buffer's net, routed along the
  # channel on M4, kept 11 markers against two feedthrough nets that stayed as they were.)
  set report $::env(REPORTS_DIR)/5_route_drc_touchup.rpt
  set nets $reroute
  for { set round 1 } { 1 } { incr round } {
    set rerouted [eco_reroute $nets $layers $report]
    set markers [eco_violations $report]
    utl::info FLW 908 "Touch-up round $round: [llength $rerouted] nets routed again, $markers router markers."
    if { $markers == 0 } {
      break
    }
    if { $round >= 3 } {
      utl::error FLW 909 "Touch-up: $markers router markers after three rounds."
    }
    set nets [eco_marker_nets $report]
  }
  file copy -force $report $::env(REPORTS_DIR)/5_route_drc.rpt
}

touchup_parasitics
touchup_slack after
utl::info FLW 910 "Touch-up: $swapped registers swapped, [llength $new_insts] port buffers."
if { $swapped > 0 || [llength $new_insts] > 0 } {
  file copy -force $::env(RESULTS_DIR)/5_2_route.odb $::env(RESULTS_DIR)/5_2_route_pre_touchup.odb
  orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
}
