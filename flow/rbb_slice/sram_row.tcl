# SRAM ROW
# The twelve SRAMs stand in one row under the north edge, in facing pairs around a pin
# channel. From the east edge the groups follow SLICE_SRAM_GROUPS, and each group's
# instances are taken in name order.

proc slice_dbu { microns } {
  return [expr { round($microns * [[ord::get_db_block] getDbUnitsPerMicron]) }]
}

proc slice_microns { dbu } {
  return [expr { double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron] }]
}

proc slice_snap_down { value grid } {
  return [expr { ($value / $grid) * $grid }]
}

proc slice_snap_up { value grid } {
  return [expr { (($value + $grid - 1) / $grid) * $grid }]
}

proc slice_srams { } {
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getType] == "BLOCK" } {
      lappend macros $inst
    }
  }

  set groups {}
  set matched 0
  foreach group $::env(SLICE_SRAM_GROUPS) {
    set named {}
    foreach inst $macros {
      if { [string match "*${group}*" [$inst getName]] } {
        lappend named [list [$inst getName] $inst]
      }
    }
    set members {}
    foreach entry [lsort -dictionary -index 0 $named] {
      lappend members [lindex $entry 1]
    }
    if { [llength $members] == 0 || [llength $members] % 2 != 0 } {
      utl::error FLW 901 "SRAM group $group has [llength $members] instances, expected an even number."
    }
    incr matched [llength $members]
    lappend groups $group $members
  }

  if { $matched != [llength $macros] } {
    utl::error FLW 902 "[llength $macros] macros, but the SRAM groups match $matched."
  }
  return $groups
}

# Side of the master that carries its signal pins, in R0.
proc slice_pin_side { master } {
  set width [$master getWidth]
  set sides {}
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] != "SIGNAL" } {
      continue
    }
    set box [$mterm getBBox]
    if { [$box xMin] == 0 } {
      lappend sides west
    } elseif { [$box xMax] == $width } {
      lappend sides east
    } else {
      lappend sides inside
    }
  }
  set sides [lsort -unique $sides]
  if { [llength $sides] != 1 || $sides == "inside" } {
    utl::error FLW 903 "[$master getName] has signal pins on $sides, expected one side edge."
  }
  return $sides
}

proc slice_signal_pins { master } {
  set inputs 0
  set total 0
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] != "SIGNAL" } {
      continue
    }
    incr total
    if { [$mterm getIoType] == "INPUT" } {
      incr inputs
    }
  }
  return [list $total $inputs]
}

# Channel width in dbu for two facing SRAMs. The pin nets run down the channel on the
# vertical routing layers, and the channel also holds the hold buffers of the inputs.
proc slice_channel_width { west east } {
  set tech [ord::get_db_tech]
  set block [ord::get_db_block]

  set tracks_per_micron 0.0
  set lowest [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
  set highest [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
  foreach layer [$tech getLayers] {
    if { [$layer getType] != "ROUTING" } {
      continue
    }
    set level [$layer getRoutingLevel]
    if { $level < $lowest || $level > $highest || [$layer getDirection] != "VERTICAL" } {
      continue
    }
    set tracks_per_micron [expr { $tracks_per_micron + 1.0 / [slice_microns [$layer getPitch]] }]
  }

  set nets 0
  set inputs 0
  foreach inst [list $west $east] {
    lassign [slice_signal_pins [$inst getMaster]] total input_count
    incr nets $total
    # the clock pin gets no hold buffers
    incr inputs [expr { $input_count - 1 }]
  }
  set route_width [expr { $nets / ($tracks_per_micron * $::env(SLICE_CHANNEL_ROUTE_SHARE)) }]

  set buffer [[ord::get_db] findMaster $::env(HOLD_BUF_CELL)]
  set buffer_area [expr { [slice_microns [$buffer getWidth]] * [slice_microns [$buffer getHeight]] }]
  set height [slice_microns [expr { max([[$west getMaster] getHeight], [[$east getMaster] getHeight]) }]]
  set cell_width [expr { $inputs * $::env(SLICE_HOLD_BUFFERS_PER_INPUT) * $buffer_area \
    / ($height * $::env(SLICE_CHANNEL_CELL_DENSITY)) }]

  set site_width [[slice_site] getWidth]
  return [slice_snap_up [slice_dbu [expr { max($route_width, $cell_width) }]] $site_width]
}

proc slice_site { } {
  foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if { $site != "NULL" } {
      return $site
    }
  }
  utl::error FLW 904 "Site $::env(PLACE_SITE) not found."
}

# Placements from the east edge x (dbu) westwards: {inst x orient} for every SRAM,
# and {west east} of every channel.
proc slice_sram_row { east_x } {
  set site_width [[slice_site] getWidth]
  set placements {}
  set channels {}
  set cursor $east_x

  foreach {group members} [slice_srams] {
    foreach {east_sram west_sram} $members {
      set master [$east_sram getMaster]
      set orient [expr { [slice_pin_side $master] == "west" ? "R0" : "MY" }]
      set cursor [slice_snap_down [expr { $cursor - [$master getWidth] }] $site_width]
      lappend placements [list $east_sram $cursor $orient]

      set channel [slice_channel_width $west_sram $east_sram]
      lappend channels [list [expr { $cursor - $channel }] $cursor]
      set cursor [expr { $cursor - $channel }]

      set master [$west_sram getMaster]
      set orient [expr { [slice_pin_side $master] == "east" ? "R0" : "MY" }]
      set cursor [slice_snap_down [expr { $cursor - [$master getWidth] }] $site_width]
      lappend placements [list $west_sram $cursor $orient]
    }
  }
  return [list $placements $channels]
}

proc slice_sram_height { } {
  set height 0
  foreach {group members} [slice_srams] {
    foreach inst $members {
      set height [expr { max($height, [[$inst getMaster] getHeight]) }]
    }
  }
  return $height
}
