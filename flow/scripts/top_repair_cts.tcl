# CONSTRAINTS AFTER THE TREE
# The SDC is read again with the tree built, so the clock is propagated and the port budgets
# count from the registers' mean clock arrival. The trunk is released for the delay stages
# and held again once they are placed.
set block [ord::get_db_block]
set trunk_nets [get_nets {clock_port clock_feed clock_root clock_branch_* clock_side_* clock_tap_*}]
unset_dont_touch $trunk_nets
set ::clock_tree_built 1
source $::env(TOP_FLOW_SDC)
source $::env(FLOW_DIR)/scripts/top_clock_measure.tcl
# A clock pin that the tree builder left open joins its nearest neighbour's tap tree, with a
# warning that names it (flow/scripts/top_clock_measure.tcl, open clock pins).
join_open_clock_pins "After the tree builder"
# A register pin hung on a leaf buffer far from it joins its nearest neighbour's net too
# (flow/scripts/top_clock_measure.tcl, far clock pins).
join_far_clock_pins "After the tree builder" $::env(TOP_LEAF_REACH_UM)
estimate_parasitics -placement

# LATENCY MATCH
# Each region's spine registers should see the clock when its partition's registers do, at
# the partition tap plus the middle of the slice's own flop arrivals. Delay stages go in
# front of the spine tap and the branches below it, top-down, until no leaf is more than
# TOP_CLOCK_BALANCE_PS early. The target lies 5 ps past that middle, since a stage may
# overshoot by 5 ps and the leaves left alone stay up to TOP_CLOCK_BALANCE_PS early. This
# is a match on placement estimates, and the final one is measured again on the routed,
# extracted database.
lassign [slice_flop_arrival slow] flop_early flop_late
set taps [tap_arrivals slow]
set targets {}
for { set slice 0 } { $slice < 8 } { incr slice } {
  dict set targets $slice [expr { [lindex $taps $slice] + ($flop_early + $flop_late) / 2 + 5 }]
}
for { set round 1 } { $round <= $::env(TOP_LATENCY_ROUNDS) } { incr round } {
  set cells [balance_regions $targets clock_delay_$round]
  estimate_parasitics -placement
  utl::info FLW 841 "Latency match round $round: $cells delay cells."
  if { $cells == 0 } {
    break
  }
}
# A match still adding cells in its last round has not converged (design review C7). The
# last tree run still added 72 cells in its third round (168, 165, 72), so it may take eight.
if { $cells != 0 } {
  utl::error FLW 847 "Latency match: the last round still added $cells delay cells."
}
join_open_clock_pins "After the latency match"

# APB TREE
# The APB clock's gated and ungated branches were built apart and came 92 ps apart at SS,
# so the scan paths between them needed up to 76 ps of hold delay. The early branches get
# delay cells up to the latest, which serves both modes, since both reach the tree through
# the mux.
set apb_clock_net [[[[lindex [[[$block findBTerm pclk] getNet] getITerms] 0] getInst] getFirstOutput] getNet]
for { set round 1 } { $round <= 3 } { incr round } {
  set cells [balance_clock_net $apb_clock_net pclk clock_delay_apb_$round]
  estimate_parasitics -placement
  utl::info FLW 846 "APB tree round $round: $cells delay cells."
  if { $cells == 0 } {
    break
  }
}

# SHIFT CLOCK OF THE APB REGISTERS
# The clock mux's test input was held off the spine's trees while they were built. In shift
# mode the APB registers should be clocked with the spine's, so the test input must see clk
# the APB tree's own latency before the spine registers' mean, about 190 ps before it, which
# is ahead of the taps. It joins the nearest net of the trunk or the spine's trees that
# arrives early enough (on this floorplan clock_port, which runs past it along the middle
# channel), and delay cells make up the rest. The first guess takes the APB tree's latency
# from pclk; the test input's own path through the mux is slower, so the APB registers'
# arrival on clk is then measured with scan_mode at 1 and the delay corrected by the error,
# up to three times. The delay cells gain more from SS to FF than the trunk's wires do, so
# a match at SS leaves the APB registers about 40 ps early at FF.
set test_pin_name [[odb::dbStringProperty_find $block test_clock_pin] getValue]
set test_pin [$block findITerm $test_pin_name]
sta::worst_slack_cmd max
set apb_latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] pclk]
set apb_pins [dict keys $apb_latencies]
set apb_latency [sta::time_sta_ui [mean [dict values [dict map {pin corners} $apb_latencies { dict get $corners slow }]]]]
set spine_mean [mean [spine_arrivals slow]]
set test_target [expr { $spine_mean - $apb_latency }]
lassign [$test_pin getAvgXY] found test_x test_y

set sources {}
foreach net [$block getNets] {
  if { [$net getSigType] != "CLOCK" || ![regexp {^(clock_(port|feed|root)$|clknet_)} [$net getName]] } {
    continue
  }
  set driver [$net getFirstOutput]
  if { $driver == "NULL" } {
    continue
  }
  lassign [$driver getAvgXY] found x y
  lappend sources [list [expr { abs($x - $test_x) + abs($y - $test_y) }] $net $driver]
}
set test_source ""
foreach source [lsort -integer -index 0 $sources] {
  lassign $source distance net driver
  set pin_name "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
  if { ![catch { clock_pin_arrival $pin_name slow } arrival] && $arrival <= $test_target - 10 } {
    set test_source $net
    set source_arrival $arrival
    break
  }
}
if { $test_source == "" } {
  utl::error FLW 845 "No clock net arrives before [format %.1f $test_target] ps for the clock mux's test input."
}
$test_pin connect $test_source

# Mean arrival of clk at the APB registers with scan_mode at 1, at SS.
proc apb_shift_arrival { apb_pins } {
  unset_case_analysis [get_ports scan_mode]
  set_case_analysis 1 [get_ports scan_mode]
  sta::worst_slack_cmd max
  set arrivals {}
  foreach pin $apb_pins {
    if { ![catch { clock_pin_arrival [get_full_name $pin] slow } arrival] } {
      lappend arrivals $arrival
    }
  }
  unset_case_analysis [get_ports scan_mode]
  set_case_analysis 0 [get_ports scan_mode]
  sta::worst_slack_cmd max
  if { [llength $arrivals] == 0 } {
    utl::error FLW 844 "No APB register takes clk with scan_mode at 1."
  }
  return [mean $arrivals]
}

set test_delay [expr { $test_target - $source_arrival }]
for { set round 1 } { $round <= 3 } { incr round } {
  lassign [clock_delay_chain clock_delay_test_$round $test_pin $test_delay] added cells
  estimate_parasitics -placement
  set apb_arrival [apb_shift_arrival $apb_pins]
  set error [expr { $apb_arrival - $spine_mean }]
  utl::info FLW 842 [format "%s joins %s (%.1f ps at SS) through %d delay cells of %.1f ps; APB registers %.1f ps in shift mode against the spine's %.1f ps." \
    $test_pin_name [$test_source getName] $source_arrival $cells $added $apb_arrival $spine_mean]
  if { abs($error) < $::env(TOP_APB_MATCH_PS) } {
    break
  }
  # Three rounds that leave the APB registers off their target stop the stage (design
  # review C7): the make signoff run at commit 2f187ef went on 36 ps late and failed shift
  # hold by 130 ps.
  if { $round == 3 } {
    utl::error FLW 848 [format "The APB registers' shift-mode clock is %.1f ps from the spine's mean after three rounds (at most %s ps)." \
      $error $::env(TOP_APB_MATCH_PS)]
  }
  clock_delay_remove clock_delay_test_$round
  set test_delay [expr { $added - $error }]
}

# INPUT PORT BUFFERS
# Global placement draws an input's buffer towards its loads, up to 170 um from the pin, and
# the port's driver then charges the whole wire: rb_ready took 150 ps to reach its buffer
# and missed the merge's clock gates, which open a cycle's clock tree ahead of their
# registers. Every input buffer stands at its pin instead.
set core [$block getCoreArea]
set moved 0
foreach term [$block getBTerms] {
  if { [$term getIoType] != "INPUT" || [$term getName] in {clk pclk} || [$term getNet] == "NULL" } {
    continue
  }
  set loads [[$term getNet] getITerms]
  if { [llength $loads] != 1 || ![regexp {^BUF} [[[[lindex $loads 0] getInst] getMaster] getName]] } {
    continue
  }
  set buffer [[lindex $loads 0] getInst]
  set master [$buffer getMaster]
  set pin [[lindex [$term getBPins] 0] getBBox]
  set x [expr { min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth]) }]
  set y [expr { min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight]) }]
  lassign [[lindex $loads 0] getAvgXY] found buffer_x buffer_y
  if { abs($buffer_x - $x) + abs($buffer_y - $y) > 20 * [$block getDbUnitsPerMicron] } {
    $buffer setLocation $x $y
    incr moved
  }
}
utl::info FLW 843 "$moved input buffers moved to their pins."
set_dont_touch [get_nets {clock_port clock_feed clock_root clock_branch_* clock_side_* clock_tap_* clock_delay_*_out}]
detailed_placement
estimate_parasitics -placement

# CONSTRAINTS AGAIN
# The delay stages moved the registers' mean arrival, which the port budgets count from.
source $::env(TOP_FLOW_SDC)
estimate_parasitics -placement

# INSERTION DELAY
set latency_report [open $::env(REPORTS_DIR)/cts_latency.txt w]
set regions [region_arrivals]
foreach corner $::env(CORNERS) {
  foreach line [dict get [clock_summary $corner $regions] lines] {
    puts $latency_report $line
    puts $line
  }
}
close $latency_report

# REPAIR
# Setup first, then hold by path class (flow/scripts/top_hold_repair.tcl).
repair_timing_helper -setup
source $::env(FLOW_DIR)/scripts/top_hold_repair.tcl
top_repair_hold -placement

detailed_placement
check_placement -verbose
set open [open_clock_pins]
if { [llength $open] > 0 } {
  utl::error FLW 850 "[llength $open] clock pins open after the tree step: [lmap iterm $open { [$iterm getInst] getName }]"
}
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
