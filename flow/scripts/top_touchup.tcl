# TOUCH-UP OF THE ROUTED TOP
# Run on 5_2_route.odb after the routed ECO's re-route (make top-touchup, between make top-eco
# and make top-final), with the routed top's extraction (5_eco.spef, written again from the
# re-routed top by flow/scripts/top_eco_extract.tcl in a session of its own) as its
# parasitics. It mends the last hold misses that the re-route of the whole top leaves behind
# the routed ECO without new routing, and writes 5_2_route.odb again; fill, the final report
# and the GDS then run again.
#
# Every endpoint under TOP_TOUCHUP_HOLD_PS at FF, in the functional constraints with the
# flow's shift-mode port lines (the flow SDC), gets its launching register swapped to the next
# slower threshold flavour of the same cell (SL to L, L to R). The flavours share one layout,
# so nothing is routed again. A swap that takes the register's worst setup slack at SS under
# TOP_ECO_SETUP_MARGIN, or leaves the hold slack no better, is undone.
#
# Why: the top run started at d427e48 ended its routed ECO with setup +12.6 ps and hold +11.3
# ps at SS, and sign-off read one scan input 0.26 ps short of hold at FF
# (u_xbar/g_output[2].g_queue[2].g_slot[1].stored[9], fed straight from its neighbour's QN):
# the ECO repairs hold on the extraction from before its re-route. (Input ports whose nets
# are too slow were buffered here too at first; rerouted on guides of their own, the buffer's
# net kept 11 router markers against feedthrough wires at the edge of u_slice1, so the routed
# ECO buffers them ahead of its whole-top re-route instead.)
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_2_route.odb
if { [file exists $::env(PLATFORM_DIR)/derate.tcl] } {
  source $::env(PLATFORM_DIR)/derate.tcl
}
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set db [ord::get_db]

# PARASITICS AND CONSTRAINTS
# New nets get placement estimates; the routed top's extraction overrides the rest.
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

# SETUP
# Every endpoint under TOP_TOUCHUP_SETUP_PS at SS gets the data cells of its worst path
# swapped to the next faster flavour (R to L, L to SL), one at a time, in the same layout. A
# swap that leaves the endpoint's setup no better, or takes the worst hold through the cell
# at FF under TOP_TOUCHUP_HOLD_PS, is undone. Registers and clock gates keep their flavour:
# the hold swaps above chose the registers', and a gate's flavour moves its branch's clock.
#
# Why: in the make signoff run resumed at bfbbd56 the re-route after the routed ECO took the
# top from setup +16.8 ps at SS (estimated after the ECO's repairs) to -2.2 ps (extracted),
# and sign-off read -2.4 ps from rb_ready into the clock gate of u_merge's beat 1. The path
# runs through a BUFx6f of the L flavour that drives 90 ps of wire.
proc faster_flavour { name } {
  foreach {from to} {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL} {
    if { [string match *$from $name] } {
      return [string range $name 0 end-[string length $from]]$to
    }
  }
  return ""
}

proc worst_hold_through { cell } {
  set worst ""
  foreach pin [get_pins -of_objects $cell -filter "direction==output"] {
    set slack [get_property $pin slack_min]
    if { $slack != "" && ($worst == "" || $slack < $worst) } {
      set worst $slack
    }
  }
  return $worst
}

set faster 0
set setup_todo {}
foreach path [find_timing_paths -path_delay max -scenes $slow -group_path_count 50 \
  -slack_max $::env(TOP_TOUCHUP_SETUP_PS)] {
  set cells {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if { [$pin is_top_level_port] } {
      continue
    }
    set name [get_full_name [get_cells -of_objects $pin]]
    if { [lsearch -exact $cells $name] < 0 } {
      lappend cells $name
    }
  }
  lappend setup_todo [list [get_full_name [get_property $path endpoint]] $cells]
}
foreach item $setup_todo {
  lassign $item end cells
  foreach name $cells {
    set cell [get_cells $name]
    set inst [sta::sta_to_db_inst $cell]
    set master [$inst getMaster]
    if { [$master isSequential] || [string match ICG* [$master getName]] || [$master isBlock] } {
      continue
    }
    set quicker [faster_flavour [$master getName]]
    set new [expr { $quicker == "" ? "NULL" : [$db findMaster $quicker] }]
    if { $new == "NULL" } {
      continue
    }
    set setup_before [get_property [get_pins $end] slack_max]
    $inst swapMaster $new
    set setup_after [get_property [get_pins $end] slack_max]
    set hold_after [worst_hold_through $cell]
    if { $setup_after <= $setup_before || ($hold_after != "" && $hold_after < $hold_ps) } {
      $inst swapMaster $master
      utl::warn FLW 905 [format "Touch-up: %s to %s undone (setup to %s %.2f -> %.2f ps, hold at FF %s ps)." \
        $name $quicker $end $setup_before $setup_after $hold_after]
      continue
    }
    utl::info FLW 906 [format "Touch-up: %s %s -> %s; setup to %s %.2f -> %.2f ps, its worst hold at FF %s ps." \
      $name [$master getName] $quicker $end $setup_before $setup_after $hold_after]
    incr faster
  }
}

touchup_parasitics
touchup_slack after
utl::info FLW 910 "Touch-up: $swapped registers swapped, $faster cells made faster."
if { $swapped > 0 || $faster > 0 } {
  file copy -force $::env(RESULTS_DIR)/5_2_route.odb $::env(RESULTS_DIR)/5_2_route_pre_touchup.odb
  orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
}
