source [file join [file dirname [info script]] targets_common.tcl]

# DESIGN AT ONE CORNER
# One corner a session, as sign-off times it, because with several corners loaded a clock's
# latency can mix them.
set corner $::env(TARGET_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db [target_database]
read_spef $::env(TARGET_SPEF)
set ::clock_tree_built 1
read_sdc $::env(TARGET_SDC)

set block [ord::get_db_block]
set level [$block getName]

# CLOCK ARRIVALS
# Rising arrivals midway between early and late, as sign-off reads the mean arrival and as the
# top's clock report and tree step read every register. The late and early arrivals carry the
# SDC's 5% derates, which are timing margins and no part of the tree: on the release 1.0 top
# the latest register's late arrival lay 34 ps after its midway one. The top counts from the
# clock edge at its port, driving cell included. A partition counts from its clk net's loads,
# since the top's arrival at the partition's clk pin already holds the rest.
proc arrival { pin } {
  return [expr { ([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0 }]
}

# REGISTERS OF EACH CLOCK
# A register belongs to the clock whose arrival reaches its clock pin in the SDC's mode, so in
# the functional mode of the top the clock mux gives the APB registers to pclk alone.
# all_registers -clock ignores the mux's case analysis, so the clocks are read from each
# pin's arrivals instead. Insertion and skew are taken for each clock over its own
# registers. A pin that two clocks reach has one arrival for both, so it fails the targets of
# both clocks.
set clocks {}
foreach clock [all_clocks] {
  set name [get_property $clock name]
  set sources [get_property $clock sources]
  if { [llength $sources] == 0 } {
    continue
  }
  set port [get_full_name [lindex $sources 0]]
  set bterm [$block findBTerm $port]
  set loads {}
  if { $bterm != "NULL" && [$bterm getNet] != "NULL" } {
    foreach iterm [[$bterm getNet] getITerms] {
      if { [$iterm isInputSignal] } {
        lappend loads [arrival [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
      }
    }
  }
  if { [llength $loads] == 0 } {
    target_fail clock_insertion_${name}_$corner "the clock's source $port is not a port that drives a pin"
    target_fail clock_skew_${name}_$corner "the clock's source $port is not a port that drives a pin"
    continue
  }
  set origin [expr { $level == "rbb_top" ? 0.0 : [tcl::mathfunc::min {*}$loads] }]
  dict set clocks $name [dict create port $port origin $origin]
}

set owners [dict create]
set register_pins [dict create]
set unclocked {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set names {}
  foreach clock [get_property $pin clocks] {
    set name [get_property $clock name]
    if { [dict exists $clocks $name] && $name ni $names } {
      lappend names $name
    }
  }
  if { [llength $names] == 0 } {
    lappend unclocked [get_full_name $pin]
    continue
  }
  dict set owners [get_full_name $pin] $names
  foreach name $names {
    dict lappend register_pins $name $pin
  }
}
if { [llength $unclocked] > 0 } {
  target_fail clock_registers_$corner "[llength $unclocked] register clock pins reached by no clock, such as [lindex $unclocked 0]"
}
if { [dict size $clocks] == 0 } {
  target_fail clock_insertion_$corner "no clock reaches a register"
  targets_done
}

# TAPS
# The H-tree ends at the clk pins of the rbb_slice instances, which arrive within 25 ps of
# each other. TARGET_TAP_MASTER names another master whose clk pins stand in for them.
set tap_master rbb_slice
if { [info exists ::env(TARGET_TAP_MASTER)] && $::env(TARGET_TAP_MASTER) != "" } {
  set tap_master $::env(TARGET_TAP_MASTER)
}
set taps {}
set unclocked_taps {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == $tap_master } {
    set pin [get_pins -quiet "[$inst getName]/clk"]
    if { [llength $pin] != 1 } {
      continue
    }
    set name [get_full_name $pin]
    if { ![dict exists $owners $name] } {
      lappend unclocked_taps $name
      continue
    }
    set owner [lindex [dict get $owners $name] 0]
    lappend taps [expr { [arrival $pin] - [dict get $clocks $owner origin] }]
  }
}
if { $level == "rbb_top" || $tap_master != "rbb_slice" } {
  if { [llength $unclocked_taps] > 0 } {
    target_fail clock_taps_$corner "no clock reaches [join $unclocked_taps {, }]"
  } elseif { [llength $taps] == 0 } {
    target_fail clock_taps_$corner "no clk pin of a $tap_master instance"
  } else {
    set spread [expr { [tcl::mathfunc::max {*}$taps] - [tcl::mathfunc::min {*}$taps] }]
    set summary [format "%d taps from %.1f to %.1f ps, spread %.1f ps" [llength $taps] \
      [tcl::mathfunc::min {*}$taps] [tcl::mathfunc::max {*}$taps] $spread]
    if { $spread > 25.0 } {
      target_fail clock_taps_$corner "$summary, over 25 ps"
    } else {
      target_pass clock_taps_$corner $summary
    }
  }
}

# PARTITION FIGURES
# A partition's flops arrive at its tap plus its own flops' earliest to latest arrival behind
# the top's tap buffer, as its own targets report them (TARGET_SLICE_REPORT, FIGURE
# clock_tap_earliest and clock_tap_latest; design review C9).
proc slice_figures { corner } {
  set figures [dict create]
  if { [info exists ::env(TARGET_SLICE_REPORT)] && [file exists $::env(TARGET_SLICE_REPORT)] } {
    set report [open $::env(TARGET_SLICE_REPORT)]
    foreach line [split [read $report] "\n"] {
      if { [regexp "^FIGURE clock_tap_(earliest|latest)_$corner (\\S+)\$" $line match name value] } {
        dict set figures $name $value
      }
    }
    close $report
  }
  return $figures
}

# INSERTION AND SKEW
dict for { clock settings } $clocks {
  set origin [dict get $settings origin]
  set flops {}
  set macro_pins {}
  set partition_taps {}
  set shared 0
  set pins {}
  if { [dict exists $register_pins $clock] } {
    set pins [dict get $register_pins $clock]
  }
  foreach pin $pins {
    if { [llength [dict get $owners [get_full_name $pin]]] > 1 } {
      incr shared
    }
    set cell [get_cells -of_objects $pin]
    set time [expr { [arrival $pin] - $origin }]
    set master [[ord::get_db] findMaster [get_property $cell ref_name]]
    if { $master != "NULL" && [$master getType] == "BLOCK" } {
      lappend macro_pins $time
      if { $tap_master == "rbb_slice" && [$master getName] == "rbb_slice" } {
        lappend partition_taps $time
      }
    } else {
      lappend flops $time
    }
  }
  if { [llength $flops] == 0 && [llength $partition_taps] == 0 } {
    target_fail clock_insertion_${clock}_$corner "$clock reaches no flop and no partition"
    target_fail clock_skew_${clock}_$corner "$clock reaches no flop and no partition"
    continue
  }

  set detail [format "%d flops" [llength $flops]]
  if { [llength $flops] > 0 } {
    set earliest [tcl::mathfunc::min {*}$flops]
    set latest [tcl::mathfunc::max {*}$flops]
    append detail [format " from %.1f to %.1f ps" $earliest $latest]
  } else {
    set earliest ""
    set latest ""
  }
  if { $level == "rbb_top" } {
    append detail " from the clock edge at the [dict get $settings port] port"
  } else {
    append detail [format " after the %s port's loads at %.1f ps" [dict get $settings port] $origin]
  }
  if { [llength $macro_pins] > 0 } {
    append detail [format ", %d macro clock pins from %.1f to %.1f ps" [llength $macro_pins] \
      [tcl::mathfunc::min {*}$macro_pins] [tcl::mathfunc::max {*}$macro_pins]]
  }
  if { [dict get $settings port] == "clk" && [llength $flops] > 0 } {
    target_figure clock_earliest_$corner [format %.1f $earliest]
    target_figure clock_latest_$corner [format %.1f $latest]
  }

  set partition_note ""
  if { [llength $partition_taps] > 0 } {
    set figures [slice_figures $corner]
    if { ![dict exists $figures earliest] || ![dict exists $figures latest] } {
      target_fail clock_insertion_${clock}_$corner "no clock figures of the partition at $corner"
      target_fail clock_skew_${clock}_$corner "no clock figures of the partition at $corner"
      continue
    }
    set first [expr { [tcl::mathfunc::min {*}$partition_taps] + [dict get $figures earliest] }]
    set last [expr { [tcl::mathfunc::max {*}$partition_taps] + [dict get $figures latest] }]
    set earliest [expr { $earliest == "" ? $first : min($earliest, $first) }]
    set latest [expr { $latest == "" ? $last : max($latest, $last) }]
    set partition_note [format ", with %d partitions' %.1f to %.1f ps behind their taps" \
      [llength $partition_taps] [dict get $figures earliest] [dict get $figures latest]]
  }
  set shared_note ""
  if { $shared > 0 } {
    set shared_note ", $shared register clock pins also reached by another clock"
  }

  set summary [format "latest register of %s at %.1f ps (%s%s)" $clock $latest $detail $partition_note]
  if { $shared > 0 } {
    target_fail clock_insertion_${clock}_$corner "$summary$shared_note"
  } elseif { $latest > 600.0 } {
    target_fail clock_insertion_${clock}_$corner "$summary, over 600 ps"
  } else {
    target_pass clock_insertion_${clock}_$corner $summary
  }

  set skew [expr { $latest - $earliest }]
  target_figure clock_skew_${clock}_$corner [format %.1f $skew]
  set summary [format "registers of %s within %.1f ps (%.1f to %.1f ps%s)" $clock $skew $earliest \
    $latest $partition_note]
  if { $shared > 0 } {
    target_fail clock_skew_${clock}_$corner "$summary$shared_note"
  } elseif { $skew > 100.0 } {
    target_fail clock_skew_${clock}_$corner "$summary, over 100 ps"
  } else {
    target_pass clock_skew_${clock}_$corner $summary
  }
}

# FROM THE TOP'S TAP (design review C9)
# The top's targets above, its clock report and its tree's latency match place each
# partition's flops at the arrival at its clk pin plus these two figures. They are the
# slice's earliest and latest flop counted as above, but with the top's tap buffer
# (TARGET_TAP_CELL) driving the pin instead of the SDC's BUFx2. Behind the BUFx2 and with
# late arrivals, the routed slice of the make signoff run at 74c489b gave 155.2 to 181.2 ps
# at SS, where flat timing of the top run started at d427e48 put its flops 126.0 to 148.9 ps
# behind the arrival at the slice's first clock buffer; with the tap buffer and midway
# arrivals it gives about 134 to 157 ps. The driving cell is set last, since it changes every
# arrival above.
if { $level == "rbb_slice" } {
  if { ![info exists ::env(TARGET_TAP_CELL)] || $::env(TARGET_TAP_CELL) == "" } {
    target_fail clock_tap_figures_$corner "TARGET_TAP_CELL names no tap buffer"
  } elseif { ![dict exists $clocks clk] || ![dict exists $register_pins clk] } {
    target_fail clock_tap_figures_$corner "clk reaches no register"
  } else {
    set_driving_cell -lib_cell $::env(TARGET_TAP_CELL) -pin Y [get_ports clk]
    set loads {}
    foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
      if { [$iterm isInputSignal] } {
        lappend loads [arrival [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
      }
    }
    set origin [tcl::mathfunc::min {*}$loads]
    set times {}
    foreach pin [dict get $register_pins clk] {
      set master [[ord::get_db] findMaster [get_property [get_cells -of_objects $pin] ref_name]]
      if { $master != "NULL" && [$master getType] == "BLOCK" } {
        continue
      }
      lappend times [expr { [arrival $pin] - $origin }]
    }
    if { [llength $times] == 0 } {
      target_fail clock_tap_figures_$corner "clk reaches no flop"
    } else {
      target_figure clock_tap_earliest_$corner [format %.1f [tcl::mathfunc::min {*}$times]]
      target_figure clock_tap_latest_$corner [format %.1f [tcl::mathfunc::max {*}$times]]
    }
  }
}

targets_done
