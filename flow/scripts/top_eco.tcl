# ROUTED TIMING ECO OF THE TOP
# Run on 5_2_route.odb after detailed routing, as its own stage (make top-eco, between make
# top-route and make top-final). It reads the routed top's parasitics once for each corner,
# joins any clock pin left open, matches each region's clock to its partition on the
# extracted top, and repairs what the estimates of the earlier stages left: slew and
# capacitance, setup with the flow's margin, then hold by path class as after the tree and at
# global route (flow/scripts/top_hold_repair.tcl), and buffers input ports whose nets are
# too slow. New and resized cells are legalised with
# every other cell locked, and the result is written as 5_eco_placed.odb. The top is then
# routed again from it: globally by flow/scripts/top_eco_route.tcl, in a session of its own,
# and in detail by the flow's own route step (make top-eco). A round that changes nothing
# writes nothing, and the routed top stays as it is.
#
# Why: the routed top of the make signoff run at commit 2f187ef ended with setup -12.2 ps and
# hold -9.3 ps at SS in the functional mode, and the one at 74c489b with setup -13.3 ps,
# hold -7.9 ps (FF) and -30.1 ps (shift, SS) and one slew pin at 329.7 ps, on paths that
# global-route estimates had put above the margins. Rerouting only the changed nets, on
# guides of their own, stopped the detailed router four times on the release top (runs/
# rbb_top_route.rst): the whole top is routed again instead, as it was the first time.
# The routed top is loaded without an SDC: the flow SDC below is its only constraint set.
# Loaded with 5_1_grt.sdc first, as ORFS's load_design does, the top run started at d427e48 stopped with a
# segmentation fault in the timer's reference-pin input delays once the flow SDC was read over
# it (the constraints of both name the same ports and reference pins).
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_2_route.odb
if { [file exists $::env(PLATFORM_DIR)/derate.tcl] } {
  source $::env(PLATFORM_DIR)/derate.tcl
}
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FLOW_DIR)/scripts/eco_route_common.tcl
source $::env(FLOW_DIR)/scripts/top_hold_repair.tcl
set block [ord::get_db_block]

# PARASITICS
# The top is extracted in a session of its own (flow/scripts/top_eco_extract.tcl), because
# extract_parasitics drops the router's patches from the database: rerouted in the same
# session, the top showed over a million markers. The same SPEF serves both corners, read
# once for each, as the final report does.
proc eco_parasitics { } {
  estimate_parasitics -placement
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_eco.spef
  }
}

proc eco_slack { label } {
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    utl::info FLW 890 [format "ECO %s, %s: setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps, TNS %.1f ps" \
      $label $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
  }
}

# NEW NETS
# A net that the repair creates is not in the SPEF. With extracted parasitics alone the
# resizer fell back on wire load models for it (EST-0027), which give it no wire: in trial 5 a
# shift-mode hold buffer (HB4, 40 ps margin) put at the driver of rb_ready's 14.5 fF net read
# 319 ps after the re-route, setup fell to -226.6 ps at SS, and 62 output-buffer inputs
# broke the slew limit. Every net is therefore first estimated from placement, and the SPEF
# then overrides each net that it holds, so that changed and new nets keep a placement
# estimate (11.8 fF for that net, against 13.9 fF extracted). The ECO's margins stay small
# (TOP_ECO_*).
eco_parasitics
set ::clock_tree_built 1
source $::env(TOP_FLOW_SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_DIR)/scripts/top_clock_measure.tcl
eco_slack before

set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# CLOCK MATCH ON THE ROUTED TOP (design review C1)
# Each region's spine registers should see the clock at their partition's tap plus the
# middle of the slice's own flop arrivals, as after the tree; the tree matched them on
# placement estimates. Here the match is measured on the extracted top at SS. A region more
# than TOP_CLOCK_ECO_PS late loses delay cells from the chain in front of its spine and
# channel taps, nearest the tap first, up to its excess; one more than TOP_CLOCK_ECO_PS early
# gets delay cells as after the tree. The partition taps are never touched. The new and
# joined clock nets are routed again with the rest below.
proc eco_region_errors { } {
  lassign [slice_flop_arrival slow] early late
  set taps [tap_arrivals slow]
  set errors {}
  set regions [region_arrivals]
  for { set slice 0 } { $slice < 8 } { incr slice } {
    if { ![dict exists $regions $slice] } {
      continue
    }
    set mean [mean [lmap register [dict get $regions $slice] { lindex $register 1 }]]
    set middle [expr { [lindex $taps $slice] + ($early + $late) / 2 }]
    dict set errors $slice [expr { $mean - $middle }]
  }
  return $errors
}

# The delay cells of the chain in front of a tap buffer, nearest the tap first.
proc eco_tap_chain { tap } {
  set chain {}
  set inst [[ord::get_db_block] findInst $tap]
  if { $inst == "NULL" } {
    return $chain
  }
  set net [[$inst findITerm A] getNet]
  while { $net != "NULL" } {
    set driver [$net getFirstOutput]
    if { $driver == "NULL" || ![string match clock_delay_* [[$driver getInst] getName]] } {
      break
    }
    set cell [$driver getInst]
    if { [llength [$net getITerms]] != 2 } {
      break
    }
    lappend chain $cell
    set net [[$cell findITerm A] getNet]
  }
  return $chain
}

# Removes one delay cell, joining its loads to the net in front of it. Returns that net.
proc eco_remove_delay_cell { cell } {
  set input [[$cell findITerm A] getNet]
  set output [[$cell findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if { [$iterm getInst] != $cell } {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $cell
  odb::dbNet_destroy $output
  return $input
}

# The global router must be in incremental mode before any cell changes, or its callback on
# a swapped master stops the session (signal 11 in grt::GlobalRouter::addDirtyNet). Its
# incremental route is never run here: the next session routes the whole top.
global_route -start_incremental
set joined [join_open_clock_pins "ECO"]
set clock_nets {}
set removed 0
set errors [eco_region_errors]
dict for {slice error} $errors {
  utl::info FLW 897 [format "ECO clock: region %d spine mean %+.1f ps from its partition's middle at SS." $slice $error]
}
set delays [dict create {*}$::env(TOP_CLOCK_DELAY_CELLS)]
set targets {}
lassign [slice_flop_arrival slow] early late
set taps [tap_arrivals slow]
dict for {slice error} $errors {
  if { $error > $::env(TOP_CLOCK_ECO_PS) } {
    foreach tap [list clock_spine_tap_buffer_$slice clock_spine_channel_buffer_$slice] {
      set taken 0
      foreach cell [eco_tap_chain $tap] {
        set delay [dict get $delays [[$cell getMaster] getName]]
        if { $taken + $delay > $error + 5 } {
          break
        }
        set taken [expr { $taken + $delay }]
        lappend clock_nets [eco_remove_delay_cell $cell]
        incr removed
      }
    }
  } elseif { $error < -$::env(TOP_CLOCK_ECO_PS) } {
    dict set targets $slice [expr { [lindex $taps $slice] + ($early + $late) / 2 + 5 }]
  }
}
set added 0
if { [dict size $targets] > 0 } {
  set added [balance_regions $targets clock_delay_eco]
}
utl::info FLW 898 "ECO clock: $removed delay cells removed, $added added."

# Changes to the clock nets above leave the estimator's parasitics out of step with the
# netlist (EST-0104 in the repair below, seen once a register's clock pin was moved here):
# estimate and read the extraction again.
if { $removed > 0 || $added > 0 || [llength $joined] > 0 } {
  eco_parasitics
}

# REPAIR
# On extracted parasitics the margins cover only what routing the whole top again moves.
set ::env(SETUP_SLACK_MARGIN) $::env(TOP_ECO_SETUP_MARGIN)
set ::env(HOLD_SLACK_MARGIN) $::env(TOP_ECO_HOLD_MARGIN)
set ::env(TOP_SCAN_HOLD_MARGIN) $::env(TOP_ECO_SCAN_HOLD_MARGIN)
set ::env(TOP_SHIFT_PORT_HOLD_MARGIN) $::env(TOP_ECO_PORT_HOLD_MARGIN)
repair_design_helper
repair_timing_helper -setup
top_repair_hold ""
eco_slack after

# INPUT PORT SLEW
# repair_design does not buffer a net that a port drives. Every input port other than a
# clock whose net reaches a slew over TOP_ECO_PORT_SLEW_PS at SS at one of its loads gets a
# buffer (TOP_ECO_PORT_BUFFER) beside the port, after the repair, so that no later move of the
# repair takes it out again. It is legalised with the other new cells and routed with the
# whole top below. Why: sign-off of the top run started at d427e48 read vox_data[9]'s net at
# 320.8 ps against the 320 ps limit at SS (112 um from the west edge to its input buffer in
# the middle channel, 25.9 fF); a buffer added after the finish, rerouted on guides of its
# own, left 11 router markers against feedthrough wires at the edge of u_slice1.
set port_buffer_master [[ord::get_db] findMaster $::env(TOP_ECO_PORT_BUFFER)]
if { $port_buffer_master == "NULL" } {
  utl::error FLW 893 "ECO: no buffer master $::env(TOP_ECO_PORT_BUFFER)."
}
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set port_buffers 0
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
    set slew [get_property $pin slew_max]
    if { $slew != "" } {
      set worst [expr { max($worst, $slew) }]
    }
  }
  if { $worst <= $::env(TOP_ECO_PORT_SLEW_PS) } {
    continue
  }
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  set box [$bterm getBBox]
  set core [$block getCoreArea]
  set x [expr { min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$port_buffer_master getWidth]) }]
  set y [expr { min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$port_buffer_master getHeight]) }]
  set buffer [odb::dbInst_create $block $port_buffer_master eco_port_buffer_$port_buffers]
  set out [odb::dbNet_create $block eco_port_net_$port_buffers]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $out
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $out
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  utl::info FLW 894 [format "ECO: %s reached %.1f ps at SS; buffer eco_port_buffer_%d beside the port." \
    $name $worst $port_buffers]
  incr port_buffers
}
if { $port_buffers > 0 } {
  eco_slack "after the port buffers"
}

# CHANGED CELLS
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName] } {
    lappend changed $inst
  }
}
utl::info FLW 891 "ECO: [llength $changed] new or resized cells ($port_buffers port buffers), $removed clock delay cells removed."
if { [llength $changed] == 0 && $removed == 0 && [llength $joined] == 0 } {
  utl::info FLW 892 "ECO: nothing to change; 5_2_route.odb stays as it is."
  exit
}

# LEGALISATION
# Only new and resized cells may move: every other placed cell is locked meanwhile.
set locked {}
foreach inst [$block getInsts] {
  if { $inst ni $changed && [$inst getPlacementStatus] == "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# The placed result; flow/scripts/top_eco_route.tcl routes it.
orfs_write_db $::env(RESULTS_DIR)/5_eco_placed.odb
