# CLOCK ARRIVALS
# Used after the tree is built, with the SDC read again and parasitics loaded. Times are in
# ps. The partitions' registers are not in the top's netlist: their clock arrives at the
# tap, plus the slice's own flop arrivals behind its clk pin.

# Early and late insertion of the slice's tree, {min max} in ps, from the view of a corner.
# It counts the SRAM clock pins and the early and late derates in, so it is wider than the
# flops' own spread and serves only as a cross-check.
proc slice_clock_insertion { corner } {
  set file [open $::env(TOP_SLICE_VIEWS)/rbb_slice_$corner.lib]
  set text [read $file]
  close $file
  set start [string first {pin("clk")} $text]
  if { $start < 0 } {
    utl::error FLW 830 "rbb_slice_$corner.lib has no clk pin."
  }
  set pin [string range $text $start [string first "\n    \}" $text $start]]
  set insertion {}
  foreach type {min max} {
    set position [string first "timing_type : ${type}_clock_tree_path;" $pin]
    if { $position < 0 } {
      utl::error FLW 831 "rbb_slice_$corner.lib has no ${type}_clock_tree_path on clk."
    }
    set end [string first "timing()" $pin $position]
    set tables [string range $pin $position [expr { $end < 0 ? "end" : $end }]]
    set values [regexp -all -inline {values\("([0-9.]+)"\)} $tables]
    lappend insertion [tcl::mathfunc::max {*}[lmap {match value} $values { set value }]]
  }
  return $insertion
}

# Earliest and latest flop of the slice behind its clk pin, {min max} in ps, as the slice's
# own targets report gives them (FIGURE clock_tap_earliest_CORNER and clock_tap_latest_CORNER,
# on the routed slice with its extracted parasitics: midway between early and late, as the
# top's own registers are read below, counted from the clk net's loads with the top's tap
# buffer driving the pin; design review C9). The report must be at least as new as the
# views, or it describes another slice.
proc slice_flop_arrival { corner } {
  set report_path $::env(TOP_SLICE_TARGETS)
  if { ![file exists $report_path] } {
    utl::error FLW 832 "No targets report of the slice at $report_path."
  }
  if { [file mtime $report_path] < [file mtime $::env(TOP_SLICE_VIEWS)/rbb_slice_$corner.lib] } {
    utl::error FLW 833 "$report_path is older than rbb_slice_$corner.lib: run the slice's targets first."
  }
  set file [open $report_path]
  set text [read $file]
  close $file
  set arrival {}
  foreach side {earliest latest} {
    if { ![regexp -line "^FIGURE clock_tap_${side}_$corner (\[0-9.\]+)\$" $text match value] } {
      utl::error FLW 834 "$report_path has no clock_tap_${side}_$corner figure."
    }
    lappend arrival $value
  }
  return $arrival
}

# Rising arrival at a pin, midway between early and late.
proc clock_pin_arrival { pin_name corner } {
  set pin [get_pins $pin_name]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  return [sta::time_sta_ui [dict get $times clk $corner]]
}

# Arrivals at the top's own registers on clk.
proc spine_arrivals { corner } {
  set found {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
    if { [dict exists $corners $corner] } {
      lappend found [sta::time_sta_ui [dict get $corners $corner]]
    }
  }
  return $found
}

proc tap_arrivals { corner } {
  sta::worst_slack_cmd max
  set found {}
  for { set slice 0 } { $slice < 8 } { incr slice } {
    lappend found [clock_pin_arrival u_slice$slice/clk $corner]
  }
  return $found
}

proc mean { values } {
  return [expr { [tcl::mathop::+ {*}$values] / double([llength $values]) }]
}

# REGIONS
# The spine's registers by region, the spine tap or channel tap of partition s that they
# hang on: {s {{pin slow fast} ...}}, where the pin is an odb ITerm. Registers reached
# through the clock mux (the APB registers in shift mode) are listed under "mux".
proc region_of { iterm } {
  set net [$iterm getNet]
  for { set depth 0 } { $depth < 64 && $net != "NULL" } { incr depth } {
    if { [regexp {^clock_spine_(tap|channel)_(\d+)$} [$net getName] -> kind slice] } {
      return $slice
    }
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      return "mux"
    }
    set master [[[$driver getInst] getMaster] getName]
    if { [string match ICG* $master] } {
      set net [[[$driver getInst] findITerm CLK] getNet]
    } elseif { [regexp {^(BUF|HB|INV)} $master] } {
      set net [[[$driver getInst] findITerm A] getNet]
    } else {
      return "mux"
    }
  }
  return "mux"
}

proc region_arrivals { } {
  set regions {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
    set iterm [sta::sta_to_db_pin $pin]
    dict lappend regions [region_of $iterm] [list $iterm [sta::time_sta_ui [dict get $corners slow]] \
      [sta::time_sta_ui [dict get $corners fast]]]
  }
  return $regions
}

# SUMMARY
# Per corner: taps, each region's spine registers against its partition's, and the first and
# last register of both levels. The partition's registers arrive at its tap plus the
# slice's flop arrivals.
proc clock_summary { corner regions } {
  set taps [tap_arrivals $corner]
  lassign [slice_flop_arrival $corner] early late
  set column [expr { $corner == "slow" ? 1 : 2 }]
  set spine {}
  set lines {}
  dict for {slice registers} [lsort -stride 2 -dictionary $regions] {
    set times [lmap register $registers { lindex $register $column }]
    lappend spine {*}$times
    if { $slice == "mux" } {
      lappend lines [format "%s: %d registers behind the clock mux %.1f / %.1f / %.1f ps" $corner \
        [llength $times] [tcl::mathfunc::min {*}$times] [mean $times] [tcl::mathfunc::max {*}$times]]
      continue
    }
    set tap [lindex $taps $slice]
    set middle [expr { $tap + ($early + $late) / 2 }]
    lappend lines [format "%s: region %d: tap %.1f ps, %d spine registers %.1f / %.1f / %.1f ps, partition registers %.1f to %.1f ps (spine earliest / mean / latest %+.1f / %+.1f / %+.1f ps from their middle)" \
      $corner $slice $tap [llength $times] [tcl::mathfunc::min {*}$times] [mean $times] \
      [tcl::mathfunc::max {*}$times] [expr { $tap + $early }] [expr { $tap + $late }] \
      [expr { [tcl::mathfunc::min {*}$times] - $middle }] [expr { [mean $times] - $middle }] \
      [expr { [tcl::mathfunc::max {*}$times] - $middle }]]
  }
  set tap_first [tcl::mathfunc::min {*}$taps]
  set tap_last [tcl::mathfunc::max {*}$taps]
  set first [expr { min([tcl::mathfunc::min {*}$spine], $tap_first + $early) }]
  set last [expr { max([tcl::mathfunc::max {*}$spine], $tap_last + $late) }]
  set head [list \
    [format "%s: taps %s ps" $corner [join [lmap tap $taps { format %.1f $tap }] " "]] \
    [format "%s: tap spread %.1f ps, tap arrival %.1f to %.1f ps" $corner [expr { $tap_last - $tap_first }] \
      $tap_first $tap_last] \
    [format "%s: slice flops %.1f to %.1f ps behind the tap (slice's targets report); its Liberty clock tree path %.1f to %.1f ps" \
      $corner $early $late {*}[slice_clock_insertion $corner]]]
  set tail [list \
    [format "%s: spine registers %.1f to %.1f ps, mean %.1f ps, %d registers" $corner \
      [tcl::mathfunc::min {*}$spine] [tcl::mathfunc::max {*}$spine] [mean $spine] [llength $spine]] \
    [format "%s: partition registers %.1f to %.1f ps" $corner [expr { $tap_first + $early }] \
      [expr { $tap_last + $late }]] \
    [format "%s: insertion delay %.1f ps, register skew across both levels %.1f ps" $corner $last \
      [expr { $last - $first }]]]
  return [dict create lines [concat $head $lines $tail] tap_spread [expr { $tap_last - $tap_first }] \
    insertion $last skew [expr { $last - $first }]]
}

# DELAY STAGES
# A region's spine registers are matched to its partition's by delay cells in front of the
# spine tap and channel tap and of the branches below them, never by moving the partition
# taps. The cells and their delays at SS, driving one clock buffer's input, are in
# TOP_CLOCK_DELAY_CELLS. The same procedures serve a later ECO on the routed, extracted
# database: load its parasitics, call balance_regions with the partition targets, and place.

# One delay cell in front of the given loads of one net, at their centroid.
proc clock_delay_stage { name master_name loads } {
  set block [ord::get_db_block]
  set net [[lindex $loads 0] getNet]
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  set sum_x 0
  set sum_y 0
  foreach load $loads {
    lassign [$load getAvgXY] found x y
    set sum_x [expr { $sum_x + $x }]
    set sum_y [expr { $sum_y + $y }]
    $load disconnect
    $load connect $output
  }
  $buffer setLocation [expr { $sum_x / [llength $loads] }] [expr { $sum_y / [llength $loads] }]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Delay cells in front of one pin for about the given delay at SS: of the chains of up to
# eight cells, the shortest whose nominal delay lies within 2.5 ps of the given delay, or
# else the one that lies nearest, largest cell next to the pin. Returns the nominal delay added and
# the number of cells. (Taking the largest cells first, each at most 5 ps over what was left,
# could not close a gap of 5 to 15 ps, since the smallest cell adds 20 ps: in the tree trial
# on the placement of the make signoff run at 74c489b with the tap figures of design review
# C9, the APB registers' shift clock stayed at 2 cells and -11.5 ps for three rounds.)
proc clock_delay_chain { name pin delay } {
  set cells [lsort -stride 2 -index 1 -real -decreasing $::env(TOP_CLOCK_DELAY_CELLS)]
  set ceiling [expr { round(($delay + 80.0) * 10) }]
  # Sums in 0.1 ps, each with its shortest chain.
  set chains [dict create 0 {}]
  set frontier [dict create 0 {}]
  for { set length 1 } { $length <= 8 } { incr length } {
    set next [dict create]
    dict for {sum chain} $frontier {
      foreach {master cell_delay} $cells {
        set total [expr { $sum + round($cell_delay * 10) }]
        if { $total > $ceiling || [dict exists $chains $total] || [dict exists $next $total] } {
          continue
        }
        dict set next $total [concat $chain [list $master]]
      }
    }
    dict for {sum chain} $next {
      dict set chains $sum $chain
    }
    set frontier $next
  }
  # Within 2.5 ps of the delay, the shortest chain (then the nearer); else the nearest.
  set best ""
  dict for {sum chain} $chains {
    set gap [expr { abs($sum / 10.0 - $delay) }]
    set key [expr { $gap <= 2.5 ? [list 0 [llength $chain] $gap] : [list 1 $gap [llength $chain]] }]
    if { $best == "" } {
      set best $sum
      set best_key $key
      continue
    }
    foreach a $key b $best_key {
      if { $a < $b - 1e-9 } {
        set best $sum
        set best_key $key
        break
      }
      if { $a > $b + 1e-9 } {
        break
      }
    }
  }
  set delays [dict create {*}$cells]
  set chosen [lsort -command [list apply {{delays a b} {
    expr { [dict get $delays $a] < [dict get $delays $b] ? 1 : ([dict get $delays $a] > [dict get $delays $b] ? -1 : 0) }
  }} $delays] [dict get $chains $best]]
  set added 0
  set index 0
  set load $pin
  foreach master $chosen {
    set stage [clock_delay_stage ${name}_$index $master [list $load]]
    set load [$stage findITerm A]
    set added [expr { $added + [dict get $delays $master] }]
    incr index
  }
  return [list $added $index]
}

# Takes out the delay cells whose names start with the prefix, joining their loads to the
# net in front of them.
proc clock_delay_remove { prefix } {
  set block [ord::get_db_block]
  foreach buffer [$block getInsts] {
    if { ![string match ${prefix}_* [$buffer getName]] } {
      continue
    }
    set input [[$buffer findITerm A] getNet]
    set output [[$buffer findITerm Y] getNet]
    foreach iterm [$output getITerms] {
      if { [$iterm getInst] != $buffer } {
        $iterm disconnect
        $iterm connect $input
      }
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
  }
}

# The loads of a clock net: {pin 1} for a pin that leads on to another clock net, {pin 0} for
# a register's clock pin.
proc clock_loads { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set onward 0
    foreach output [[$iterm getInst] getITerms] {
      if { [$output isOutputSignal] && [$output getNet] != "NULL" && [[$output getNet] getSigType] == "CLOCK" } {
        set onward 1
      }
    }
    lappend loads [list $iterm $onward]
  }
  return $loads
}

proc clock_output_net { iterm } {
  foreach output [[$iterm getInst] getITerms] {
    if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
      return [$output getNet]
    }
  }
  return "NULL"
}

# Latest mean arrival of the registers on one leaf net, over the leaf nets below a pin.
proc latest_leaf { pin arrivals } {
  set net [clock_output_net $pin]
  if { $net == "NULL" } {
    return ""
  }
  set latest ""
  set here {}
  foreach load [clock_loads $net] {
    lassign $load iterm onward
    if { $onward } {
      set below [latest_leaf $iterm $arrivals]
      if { $below != "" && ($latest == "" || $below > $latest) } {
        set latest $below
      }
    } elseif { [dict exists $arrivals [$iterm getId]] } {
      lappend here [dict get $arrivals [$iterm getId]]
    }
  }
  if { [llength $here] > 0 && ($latest == "" || [mean $here] > $latest) } {
    set latest [mean $here]
  }
  return $latest
}

# Top-down from one pin: the delay that brings the latest leaf below it up to the target
# goes in front of the pin, and each branch below takes what it still lacks. Returns the
# number of cells added.
proc balance_branch { pin target arrivals above prefix } {
  set latest [latest_leaf $pin $arrivals]
  if { $latest == "" } {
    return 0
  }
  set cells 0
  set need [expr { $target - $latest - $above }]
  if { $need >= $::env(TOP_CLOCK_BALANCE_PS) } {
    lassign [clock_delay_chain ${prefix}_[incr ::clock_delay_index] $pin $need] added cells
    set above [expr { $above + $added }]
  }
  foreach load [clock_loads [clock_output_net $pin]] {
    lassign $load iterm onward
    if { $onward } {
      incr cells [balance_branch $iterm $target $arrivals $above $prefix]
    }
  }
  return $cells
}

# The branches below one net brought up to its latest leaf, for a clock whose registers have
# no partition to match (the APB clock behind the clock mux). Returns the number of cells
# added.
proc balance_clock_net { net clock prefix } {
  if { ![info exists ::clock_delay_index] } {
    set ::clock_delay_index 0
  }
  set arrivals {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock] {
    dict set arrivals [[sta::sta_to_db_pin $pin] getId] [sta::time_sta_ui [dict get $corners slow]]
  }
  set branches {}
  set target ""
  foreach load [clock_loads $net] {
    lassign $load iterm onward
    if { $onward } {
      lappend branches $iterm
      set latest [latest_leaf $iterm $arrivals]
      if { $latest != "" && ($target == "" || $latest > $target) } {
        set target $latest
      }
    }
  }
  set cells 0
  foreach iterm $branches {
    incr cells [balance_branch $iterm $target $arrivals 0 $prefix]
  }
  return $cells
}

# Every region to its target at SS, {slice ps}. Registers more than TOP_CLOCK_BALANCE_PS early
# get delay. Returns the number of cells added.
proc balance_regions { targets prefix } {
  if { ![info exists ::clock_delay_index] } {
    set ::clock_delay_index 0
  }
  set arrivals {}
  dict for {slice registers} [region_arrivals] {
    if { $slice == "mux" } {
      continue
    }
    foreach register $registers {
      dict set arrivals [[lindex $register 0] getId] [lindex $register 1]
    }
  }
  set block [ord::get_db_block]
  set cells 0
  dict for {slice target} $targets {
    foreach tap [list clock_spine_tap_buffer_$slice clock_spine_channel_buffer_$slice] {
      set inst [$block findInst $tap]
      if { $inst != "NULL" } {
        incr cells [balance_branch [$inst findITerm A] $target $arrivals 0 ${prefix}_$slice]
      }
    }
  }
  return $cells
}

# OPEN CLOCK PINS
# The clock pins of registers, latches, clock gates and partitions that have no net. The top
# run at commit 74c489b came out of the tree step with one crossbar slot's clock gate
# unclocked (connected before the tree builder, open after the step), and sign-off then failed
# on its 34 registers. Each is found by its master: a standard cell's CLK pin or a partition's
# clk pin.
proc open_clock_pins { } {
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set pin_name [expr { [$master getName] eq "rbb_slice" ? "clk" : "CLK" }]
    set iterm [$inst findITerm $pin_name]
    if { $iterm != "NULL" && [$iterm getNet] == "NULL" } {
      lappend open $iterm
    }
  }
  return $open
}

# Whether a clock net hangs below a spine tap or channel tap with no clock gate between: its
# driver chain is followed up through buffers to the tap's net.
proc tap_tree_net { net } {
  for { set depth 0 } { $depth < 40 } { incr depth } {
    if { [regexp {^clock_spine_(tap|channel)_\d+$} [$net getName]] } {
      return 1
    }
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      return 0
    }
    set input [[$driver getInst] findITerm A]
    if { $input == "NULL" || [$input getNet] == "NULL" } {
      return 0
    }
    set net [$input getNet]
  }
  return 0
}

# Each open clock pin of a clock gate or register joins the net of the nearest pin of the
# same kind (clock gate or not) that hangs on a tap's tree without a gate between, so that
# its arrival is its neighbours'. The latency match and timing repair that follow see it
# then. Returns the pins joined; an open pin of a partition, or one with no such neighbour,
# stops the step.
proc join_open_clock_pins { step } {
  set open [open_clock_pins]
  if { [llength $open] == 0 } {
    return {}
  }
  set candidates {}
  foreach inst [[ord::get_db_block] getInsts] {
    set iterm [$inst findITerm CLK]
    if { $iterm == "NULL" || [$iterm getNet] == "NULL" } {
      continue
    }
    set net [$iterm getNet]
    if { ![dict exists $candidates tree [$net getName]] } {
      dict set candidates tree [$net getName] [tap_tree_net $net]
    }
    if { [dict get $candidates tree [$net getName]] } {
      lassign [$iterm getAvgXY] found x y
      set kind [string match ICG* [[$inst getMaster] getName]]
      dict lappend candidates $kind [list $x $y $net]
    }
  }
  set joined {}
  foreach iterm $open {
    set inst [$iterm getInst]
    if { [[$inst getMaster] getName] eq "rbb_slice" } {
      utl::error FLW 851 "$step: the clock pin of partition [$inst getName] is open."
    }
    set kind [string match ICG* [[$inst getMaster] getName]]
    lassign [$iterm getAvgXY] found x y
    set best ""
    foreach candidate [expr { [dict exists $candidates $kind] ? [dict get $candidates $kind] : {} }] {
      lassign $candidate cx cy net
      set distance [expr { abs($cx - $x) + abs($cy - $y) }]
      if { $best == "" || $distance < $best_distance } {
        set best $net
        set best_distance $distance
      }
    }
    if { $best == "" } {
      utl::error FLW 852 "$step: no clock net on a tap's tree for the open pin [$inst getName]/CLK."
    }
    $iterm connect $best
    lappend joined "[$inst getName]/CLK"
    utl::warn FLW 849 [format "%s: %s/CLK was open; joined %s, the net of its nearest neighbour (%.1f um away)." \
      $step [$inst getName] [$best getName] [expr { $best_distance / double([[ord::get_db_block] getDbUnitsPerMicron]) }]]
  }
  return $joined
}

# A register that the tree builder hung on a leaf buffer far from it. The builder's sink
# clusters can take in a lone register across the channel: in the make signoff run at
# 7341471 it hung u_offset_seq/pairs[12], at (109.7, 186.6) um, on a leaf buffer at the west
# die edge 107 um away, with 112 ps of slew at its clock pin (FF, estimated wires; the limit
# is 60 ps at TT) and an arrival 66 ps after the spine's mean. Each register pin on a tap's
# tree more than reach_um from its net's driver joins the net of its nearest neighbour on a
# tap's tree that lies within reach_um of its own driver, as an open pin does. Pins behind a
# clock gate keep their net, since another gate's net would change what they see; they are
# named in a warning. Returns the pins joined.
proc join_far_clock_pins { step reach_um } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr { $reach_um * $dbu }]
  set tree {}
  set near {}
  set far {}
  foreach inst [$block getInsts] {
    set iterm [$inst findITerm CLK]
    if { $iterm == "NULL" || [$iterm getNet] == "NULL" || [string match ICG* [[$inst getMaster] getName]] } {
      continue
    }
    set net [$iterm getNet]
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      continue
    }
    if { ![dict exists $tree [$net getName]] } {
      dict set tree [$net getName] [tap_tree_net $net]
    }
    lassign [$iterm getAvgXY] found x y
    lassign [$driver getAvgXY] found driver_x driver_y
    set distance [expr { abs($driver_x - $x) + abs($driver_y - $y) }]
    if { $distance <= $reach } {
      if { [dict get $tree [$net getName]] } {
        lappend near [list $x $y $net]
      }
    } elseif { [dict get $tree [$net getName]] } {
      lappend far [list $iterm $x $y $distance]
    } else {
      utl::warn FLW 857 [format "%s: %s/CLK lies %.1f um from the driver of its gated net %s." \
        $step [$inst getName] [expr { $distance / double($dbu) }] [$net getName]]
    }
  }
  set joined {}
  foreach entry $far {
    lassign $entry iterm x y distance
    set best ""
    foreach candidate $near {
      lassign $candidate cx cy net
      set gap [expr { abs($cx - $x) + abs($cy - $y) }]
      if { $best == "" || $gap < $best_gap } {
        set best $net
        set best_gap $gap
      }
    }
    if { $best == "" } {
      utl::error FLW 858 "$step: no clock net on a tap's tree near [[$iterm getInst] getName]/CLK."
    }
    set old [[$iterm getNet] getName]
    $iterm connect $best
    lappend joined "[[$iterm getInst] getName]/CLK"
    utl::warn FLW 856 [format "%s: %s/CLK lay %.1f um from the driver of %s; joined %s, the net of its nearest neighbour (%.1f um away)." \
      $step [[$iterm getInst] getName] [expr { $distance / double($dbu) }] $old [$best getName] [expr { $best_gap / double($dbu) }]]
  }
  return $joined
}
