# SCAN STITCHING
# The spine's flops form four chains, scan_in[64] to scan_in[67], stitched by location once
# every cell has its global position. The spine is cut into four bands by height, north
# first. Each band runs away from the die's middle along the west half of the spine and back
# along the east half, so both ends of a chain lie near the middle, where the scan ports are.
# The APB registers take clk through rbb_clock_mux in shift mode, behind one more gate than
# the other flops. They head the chain whose band holds them, with a lockup latch on each
# side, so neither shift hop between their clock and the core clock can race.
# SDFH has QN only, so the shift data is inverted at every stage of a chain.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set first_bit 64
set chain_count 4

# CLOCK DOMAIN OF A FLOP
# The clock nets are not buffered yet: a flop's clock comes from clk, from a clock gate or
# from the clock mux, whose input on pclk names the APB domain.
set ::scan_pclk_net [[$block findBTerm pclk] getNet]
set ::scan_clk_net [[$block findBTerm clk] getNet]
proc scan_clock_domain { net } {
  for { set depth 0 } { $depth < 8 } { incr depth } {
    if { $net == $::scan_clk_net } {
      return clk
    }
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      break
    }
    set inst [$driver getInst]
    set next ""
    foreach iterm [$inst getITerms] {
      if { ![$iterm isInputSignal] || [$iterm getNet] == "NULL" } {
        continue
      }
      if { [$iterm getNet] == $::scan_pclk_net } {
        return pclk
      }
      if { [[$iterm getMTerm] getName] in {CLK A} } {
        set next [$iterm getNet]
      }
    }
    if { $next == "" } {
      break
    }
    set net $next
  }
  utl::error FLW 990 "No clock source found behind net [$net getName]."
}

set flops {clk {} pclk {}}
foreach inst [$block getInsts] {
  if { ![regexp {^SDFH} [[$inst getMaster] getName]] } {
    continue
  }
  set box [$inst getBBox]
  set domain [scan_clock_domain [[$inst findITerm CLK] getNet]]
  dict lappend flops $domain [list $inst [expr { ([$box xMin] + [$box xMax]) / 2 }] \
    [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}
set core_flops [dict get $flops clk]
set apb_flops [dict get $flops pclk]
set total [expr { [llength $core_flops] + [llength $apb_flops] }]
utl::info FLW 991 "[llength $core_flops] flops on clk, [llength $apb_flops] on the APB clock."

# Flops in strips 2 um tall, taken strip by strip away from or towards the middle and
# west and east in turn.
proc scan_snake { flops direction } {
  set strip [expr { 2 * [[ord::get_db_block] getDbUnitsPerMicron] }]
  set strips {}
  foreach entry $flops {
    dict lappend strips [expr { [lindex $entry 2] / $strip }] $entry
  }
  set keys [lsort -integer [dict keys $strips]]
  if { $direction == "south" } {
    set keys [lreverse $keys]
  }
  set order {}
  set eastward 1
  foreach key $keys {
    set row [lsort -integer -index 1 [dict get $strips $key]]
    if { !$eastward } {
      set row [lreverse $row]
    }
    lappend order {*}$row
    set eastward [expr { !$eastward }]
  }
  return $order
}

# Out along the west half of a band and back along the east half.
proc scan_band_order { band middle } {
  set ranked [lsort -integer -index 1 $band]
  set half [expr { [llength $ranked] / 2 }]
  set heights [lmap entry $band { lindex $entry 2 }]
  set mean [expr { [tcl::mathop::+ {*}$heights] / double([llength $heights]) }]
  set outward [expr { $mean > $middle ? "north" : "south" }]
  set inward [expr { $outward == "north" ? "south" : "north" }]
  return [concat [scan_snake [lrange $ranked 0 [expr { $half - 1 }]] $outward] \
    [scan_snake [lrange $ranked $half end] $inward]]
}

# A buffer at a scan port, placed on the core edge beside it.
proc scan_port_buffer { name term input_net output_net } {
  lassign $::env(TOP_PORT_BUFFER) buffer_name buffer_input buffer_output
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_name]
  set buffer [odb::dbInst_create $block $master $name]
  [$buffer findITerm $buffer_input] connect $input_net
  [$buffer findITerm $buffer_output] connect $output_net
  set pin [[lindex [$term getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set x [expr { [$pin xMin] < [$core xMin] ? [$core xMin] : [$core xMax] - [$master getWidth] }]
  set y [expr { max([$core yMin], min([$pin yMin], [$core yMax] - [$master getHeight])) }]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

# BANDS
# The chain that holds the APB registers takes that many fewer core flops, so all four
# chains have the same length.
set die [$block getDieArea]
set middle [expr { ([$die yMin] + [$die yMax]) / 2 }]

# The spine lies between the west partitions (u_slice0 to u_slice3) and the east ones.
set spine_west [$die xMin]
set spine_east [$die xMax]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "rbb_slice" && [regexp {u_slice(\d+)$} [$inst getName] -> slice] } {
    if { $slice < 4 } {
      set spine_west [expr { max($spine_west, [[$inst getBBox] xMax]) }]
    } else {
      set spine_east [expr { min($spine_east, [[$inst getBBox] xMin]) }]
    }
  }
}
if { $spine_west >= $spine_east } {
  utl::error FLW 996 "No spine found between the partitions."
}
set ranked [lreverse [lsort -integer -index 2 $core_flops]]
set apb_heights [lsort -integer [lmap entry $apb_flops { lindex $entry 2 }]]
set apb_height [lindex $apb_heights [expr { [llength $apb_heights] / 2 }]]
set above 0
foreach entry $ranked {
  if { [lindex $entry 2] > $apb_height } {
    incr above
  }
}
set apb_chain [expr { min($chain_count - 1, $above * $chain_count / [llength $ranked]) }]

set sizes {}
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set size [expr { $total / $chain_count + ($chain < $total % $chain_count ? 1 : 0) }]
  if { $chain == $apb_chain } {
    set size [expr { $size - [llength $apb_flops] }]
  }
  lappend sizes $size
}

# CHAINS
set lockup_master [$db findMaster $::env(TOP_LOCKUP_LATCH)]
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
set first 0
set lengths {}
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set bit [expr { $first_bit + $chain }]
  set size [lindex $sizes $chain]
  set band [lrange $ranked $first [expr { $first + $size - 1 }]]
  incr first $size
  set order [scan_band_order $band $middle]

  # No chain may end on the first stage of a synchroniser, whose output is not a
  # settled value in the capture cycle.
  while { [regexp {/stage1} [[lindex $order end 0] getName]] } {
    set order [linsert [lrange $order 0 end-1] 0 [lindex $order end]]
  }

  set in_term [$block findBTerm "scan_in\[$bit\]"]
  set in_net [$in_term getNet]
  if { $in_net == "NULL" } {
    set in_net [odb::dbNet_create $block "scan_in\[$bit\]"]
    $in_term connect $in_net
  }
  set previous [odb::dbNet_create $block "scan_in_buffered_$bit"]
  scan_port_buffer "scan_in_buffer_$bit" $in_term $in_net $previous

  if { $chain == $apb_chain } {
    set apb_order [scan_snake $apb_flops north]
    set order [concat $apb_order $order]

    # LOCKUP LATCH AT THE CHAIN'S HEAD
    # scan_in holds its value from the core clock's mean arrival, and the APB registers are
    # clocked through the clock mux well after it in shift mode (130 ps at SS on the make
    # signoff run's top). A latch on clk, transparent while clk is low, holds the port's
    # value for half a shift cycle ahead of the first APB register.
    # The latch is a register on the scan port's path, so its clock must stay near the mean
    # of the port registers (port skew at most 50 ps). Placed with the first APB register at
    # the die's west edge, it hung on the far leaf of the west channel tap's tree: 288.4 ps
    # at FF against a mean of 236.6 (make signoff run at a1d2db9). It stands at the spine's
    # edge on the port's line instead, where the spine taps' trees clock the registers near
    # the mean (234 to 239 ps at FF for the crossbar heads of chains 64 and 67 in that run).
    # The wires out to the port and on to the first APB register carry only scan data, and
    # the register has half a cycle and the clock mux's delay to capture it.
    set latch [odb::dbInst_create $block $lockup_master "scan_lockup_in_$bit"]
    [$latch findITerm CLK] connect $::scan_clk_net
    [$latch findITerm D] connect $previous
    set previous [odb::dbNet_create $block "scan_lockup_in_out_$bit"]
    [$latch findITerm Q] connect $previous
    set port_box [[lindex [$in_term getBPins] 0] getBBox]
    set die_x [expr { ([$die xMin] + [$die xMax]) / 2 }]
    if { [$port_box xMin] < $die_x } {
      set x [expr { $spine_west + $dbu }]
    } else {
      set x [expr { $spine_east - $dbu - [$lockup_master getWidth] }]
    }
    set y [expr { max([[$block getCoreArea] yMin], min([$port_box yMin], [[$block getCoreArea] yMax] - [$lockup_master getHeight])) }]
    $latch setLocation $x $y
    $latch setPlacementStatus PLACED
    puts $report "$bit [$latch getName]"
  }

  set wire 0
  set last_x ""
  foreach entry $order {
    lassign $entry flop x y
    set shift_input [$flop findITerm SI]
    $shift_input disconnect
    $shift_input connect $previous
    set previous [[$flop findITerm QN] getNet]
    if { $last_x != "" } {
      set wire [expr { $wire + abs($x - $last_x) + abs($y - $last_y) }]
    }
    set last_x $x
    set last_y $y
    puts $report "$bit [$flop getName]"

    # LOCKUP LATCH
    # Transparent while the APB clock is low, so the core flop that follows samples the
    # last APB flop's value of the cycle before.
    if { $chain == $apb_chain && $flop == [lindex $apb_order end 0] } {
      set latch [odb::dbInst_create $block $lockup_master "scan_lockup_$bit"]
      [$latch findITerm CLK] connect [[$flop findITerm CLK] getNet]
      [$latch findITerm D] connect $previous
      set previous [odb::dbNet_create $block "scan_lockup_out_$bit"]
      [$latch findITerm Q] connect $previous
      $latch setLocation $x $y
      $latch setPlacementStatus PLACED
      puts $report "$bit [$latch getName]"
    }
  }

  # The RTL ties scan_out low. The tie cell goes and the port takes the last flop's QN.
  set out_term [$block findBTerm "scan_out\[$bit\]"]
  set out_net [$out_term getNet]
  foreach iterm [$out_net getITerms] {
    set tie [$iterm getInst]
    if { ![regexp {^TIE} [[$tie getMaster] getName]] } {
      utl::error FLW 994 "scan_out\[$bit\] is driven by [$tie getName], not a tie cell."
    }
    odb::dbInst_destroy $tie
  }
  scan_port_buffer "scan_out_buffer_$bit" $out_term $previous $out_net

  lappend lengths [llength $order]
  utl::info FLW 992 [format "Chain %d: %d flops, %.0f um between flops." $bit [llength $order] \
    [expr { double($wire) / $dbu }]]
}
close $report

set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
if { [tcl::mathop::+ {*}$lengths] != $total || $longest > 1.1 * $shortest } {
  utl::error FLW 993 "Chains of $shortest to $longest flops cover [tcl::mathop::+ {*}$lengths] of $total flops."
}
utl::info FLW 995 "$total flops in $chain_count chains of $shortest to $longest, the APB registers in chain [expr { $first_bit + $apb_chain }]."

# SUPPLY
# The port buffers of global placement and of the chains and the lockup latch join the
# supply nets.
global_connect
