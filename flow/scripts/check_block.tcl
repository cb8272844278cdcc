source $::env(SCRIPTS_DIR)/util.tcl
if { "constraints" in $::env(CHECK_LIST) } {
  source_env_var_if_exists PLATFORM_TCL
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
}

set database $::env(CHECK_ODB)
if { [file pathtype $database] != "absolute" } {
  set database $::env(RESULTS_DIR)/$database
}
read_db $database
set block [ord::get_db_block]
set failures {}

proc check_fail { check message } {
  global failures
  lappend failures $check
  puts "CHECK $check FAIL: $message"
}

proc check_pass { check message } {
  puts "CHECK $check PASS: $message"
}

# CONSTRAINTS
# The SDC is read as written, not the flow's canonical copy, so that a constraint that
# matches nothing shows as the warning it gives.
proc check_constraints { } {
  set sdc [expr { [env_var_exists_and_non_empty CHECK_SDC] ? $::env(CHECK_SDC) : $::env(SDC_FILE) }]
  sta::redirect_string_begin
  set code [catch { read_sdc $sdc } error]
  set messages [sta::redirect_string_end]
  if { $code } {
    check_fail constraints "$sdc does not read: $error"
    return
  }
  set unmatched [lsearch -all -inline -regexp [split $messages "\n"] {WARNING STA|ERROR STA}]
  if { [llength $unmatched] > 0 } {
    check_fail constraints "[llength $unmatched] SDC warnings, such as: [lindex $unmatched 0]"
  } else {
    check_pass constraints "every constraint of $sdc names existing objects"
  }

  source $::env(PLATFORM_DIR)/setRC.tcl
  sta::redirect_string_begin
  set clean [check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks]
  set report [string trim [sta::redirect_string_end]]
  if { !$clean || $report != "" } {
    set lines [split $report "\n"]
    check_fail endpoints "[lindex $lines 0] [lrange $lines 1 5]"
  } else {
    check_pass endpoints "no unconstrained endpoint or unclocked register"
  }
}

# MACROS
# Every macro is fixed inside the core, overlaps no other macro, has its signal pins on
# routing tracks and faces open space with them.
proc check_macros { } {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getType] == "BLOCK" } {
      lappend macros $inst
    }
  }
  if { [llength $macros] == 0 } {
    check_fail macros "no macros in the block"
    return
  }

  set problems {}
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if { [$inst getPlacementStatus] ni {FIRM LOCKED COVER} } {
      lappend problems "$name is [$inst getPlacementStatus], not fixed"
    }
    if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] \
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
      lappend problems "$name lies outside the core"
    }
    foreach other $macros {
      if { $other == $inst } {
        continue
      }
      set other_box [$other getBBox]
      if { [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] \
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax] } {
        lappend problems "$name overlaps [$other getName]"
      }
    }

    set off_track 0
    set faces {}
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if { [$mterm getSigType] != "SIGNAL" } {
        continue
      }
      set pin [$iterm getBBox]
      set layer [[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer]
      set grid [$block findTrackGrid $layer]
      if { [$layer getDirection] == "HORIZONTAL" } {
        lassign [$grid getGridPatternY 0] origin count step
        set center [expr { ([$pin yMin] + [$pin yMax]) / 2 }]
      } else {
        lassign [$grid getGridPatternX 0] origin count step
        set center [expr { ([$pin xMin] + [$pin xMax]) / 2 }]
      }
      if { ($center - $origin) % $step != 0 } {
        incr off_track
      }
      if { [$pin xMin] == [$box xMin] } {
        lappend faces west
      } elseif { [$pin xMax] == [$box xMax] } {
        lappend faces east
      }
    }
    if { $off_track > 0 } {
      lappend problems "$name has $off_track signal pins off the routing tracks"
    }

    # a strip one micron wide in front of the pin edge must be free of other macros
    foreach face [lsort -unique $faces] {
      set reach [expr { [$block getDbUnitsPerMicron] }]
      if { $face == "west" } {
        set front [list [expr { [$box xMin] - $reach }] [$box yMin] [$box xMin] [$box yMax]]
      } else {
        set front [list [$box xMax] [$box yMin] [expr { [$box xMax] + $reach }] [$box yMax]]
      }
      lassign $front x0 y0 x1 y1
      if { $x0 < [$core xMin] || $x1 > [$core xMax] } {
        lappend problems "$name faces the core edge with its pins"
      }
      foreach other $macros {
        set other_box [$other getBBox]
        if { $other != $inst && $x0 < [$other_box xMax] && [$other_box xMin] < $x1 \
          && $y0 < [$other_box yMax] && [$other_box yMin] < $y1 } {
          lappend problems "$name faces [$other getName] with its pins"
        }
      }
    }
  }

  if { [llength $problems] > 0 } {
    check_fail macros "[llength $problems] problems: [lrange $problems 0 4]"
  } else {
    check_pass macros "[llength $macros] macros fixed, apart, on tracks and facing open channels"
  }
}

# PINS
# Every signal port has a placed pin whose track keeps the layer's spacing to the supply
# shapes along the whole block, and the bits of a feedthrough pair (ft_in and ft_out)
# share their x.
proc check_pins { } {
  set block [ord::get_db_block]
  set problems {}
  set supply_shapes {}
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if { $net == "NULL" } {
      continue
    }
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if { ![$shape isVia] } {
          dict lappend supply_shapes [[$shape getTechLayer] getName] \
            [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
      }
    }
  }

  set centres {}
  foreach bterm [$block getBTerms] {
    if { [$bterm getSigType] != "SIGNAL" } {
      continue
    }
    set name [$bterm getName]
    set bpins [$bterm getBPins]
    if { [llength $bpins] == 0 || [[lindex $bpins 0] getPlacementStatus] ni {PLACED FIRM LOCKED} } {
      lappend problems "$name is not placed"
      continue
    }
    foreach box [[lindex $bpins 0] getBoxes] {
      set layer [$box getTechLayer]
      dict set centres $name [expr { ([$box xMin] + [$box xMax]) / 2 }]
      if { ![dict exists $supply_shapes [$layer getName]] } {
        continue
      }
      foreach shape [dict get $supply_shapes [$layer getName]] {
        lassign $shape x0 y0 x1 y1
        set width [expr { max(min($x1 - $x0, $y1 - $y0), min([$box getDX], [$box getDY])) }]
        set spacing [$layer getSpacing $width 0]
        if { [$layer getDirection] == "VERTICAL" } {
          set gap [expr { max($x0 - [$box xMax], [$box xMin] - $x1) }]
        } else {
          set gap [expr { max($y0 - [$box yMax], [$box yMin] - $y1) }]
        }
        if { $gap < $spacing } {
          lappend problems "the track of $name is closer than [$layer getName] spacing to a supply shape"
          break
        }
      }
    }
  }

  foreach name [dict keys $centres ft_in*] {
    set partner [string map {ft_in ft_out} $name]
    if { ![dict exists $centres $partner] || [dict get $centres $partner] != [dict get $centres $name] } {
      lappend problems "$name and $partner are not at the same x"
    }
  }

  if { [llength $problems] > 0 } {
    check_fail pins "[llength $problems] problems: [lrange $problems 0 4]"
  } else {
    check_pass pins "[dict size $centres] pins placed clear of the supply, feedthrough bits aligned"
  }
}

# SUPPLY
# Every instance joins VDD and VSS, both nets have pins and every macro has vias from the
# grid. Once the cells are legal, CHECK_POWER_GRID=1 also traces the grid to every instance.
proc check_supply { } {
  set block [ord::get_db_block]
  set problems {}
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if { $net == "NULL" || ![$net isSpecial] } {
      lappend problems "no special net $net_name"
      continue
    }
    if { [llength [$net getBTerms]] == 0 } {
      lappend problems "$net_name has no pin"
    }
  }

  set open 0
  set example ""
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if { $type ni {POWER GROUND} } {
        continue
      }
      set net [$iterm getNet]
      set wanted [expr { $type == "POWER" ? "VDD" : "VSS" }]
      if { $net == "NULL" || [$net getName] != $wanted } {
        incr open
        set example "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if { $open > 0 } {
    lappend problems "$open supply pins not on their net, such as $example"
  }

  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getType] != "BLOCK" } {
      continue
    }
    set box [$inst getBBox]
    foreach net_name {VDD VSS} {
      set net [$block findNet $net_name]
      if { $net == "NULL" } {
        continue
      }
      set vias 0
      foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
          if { ![$shape isVia] } {
            continue
          }
          set x [expr { ([$shape xMin] + [$shape xMax]) / 2 }]
          set y [expr { ([$shape yMin] + [$shape yMax]) / 2 }]
          if { $x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax] } {
            incr vias
          }
        }
      }
      if { $vias == 0 } {
        lappend problems "[$inst getName] has no via on $net_name"
      }
    }
  }

  if { [env_var_equals CHECK_POWER_GRID 1] } {
    foreach net_name {VDD VSS} {
      if { [catch { check_power_grid -net $net_name } error] } {
        lappend problems "check_power_grid on $net_name: $error"
      }
    }
  }

  if { [llength $problems] > 0 } {
    check_fail supply "[llength $problems] problems: [lrange $problems 0 4]"
  } else {
    check_pass supply "every supply pin on VDD or VSS, supply pins present, macros joined by vias"
  }
}

foreach check $::env(CHECK_LIST) {
  check_$check
}

if { [llength $failures] > 0 } {
  utl::error FLW 960 "Checks failed: [lsort -unique $failures]."
}
