source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(REPORT_STAGE).odb
source $::env(PLATFORM_DIR)/setRC.tcl

# PARASITICS
# Extracted after routing, one read a corner, else estimated from the placement with the
# trunk's M6 wires, as the tree step does.
if { [env_var_exists_and_non_empty REPORT_SPEF] } {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(REPORT_SPEF)
  }
} else {
  set_wire_rc -clock -layer M6
  estimate_parasitics -placement
}

set ::clock_tree_built 1
source $::env(REPORT_SDC)
source $::env(FLOW_DIR)/scripts/top_clock_measure.tcl

set report [open $::env(REPORT_FILE) w]
proc line { args } {
  upvar report report
  set text [format {*}$args]
  puts $report $text
  puts $text
}

# H-TREE AND HIERARCHY
# Insertion is the latest register arrival: a spine register, or a partition register at
# its tap plus the slice's latest flop. Skew spans every register of both levels. The
# slice's flops are taken from its own targets report (TOP_SLICE_TARGETS), since the
# Liberty view's clock tree path also counts its SRAM clock pins and derates.
set checks {}
set mode [file rootname [file tail $::env(REPORT_SDC)]]
line "mode %s, stage %s" $mode $::env(REPORT_STAGE)

# In shift mode scan_en holds every ICG's SE at 1, and OpenSTA then passes no clock edge
# through the gate, so the gated registers (13,977 of the spine's 15,792) dropped out of the
# shift report. scan_en is released while the clock is measured: the clock's cells and wires
# are the same, the ICGs pass it, and scan_mode still holds the clock mux on clk.
if { $mode eq "shift" } {
  unset_case_analysis [get_ports scan_en]
}
set regions [region_arrivals]

# REGISTER COUNT
# Every edge-triggered register of the top's netlist must have a clock arrival in this mode,
# else the figures below leave registers out. The partitions, whose views carry clocked
# arcs, count through their taps.
set netlist_registers {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if { [[[[sta::sta_to_db_pin $pin] getInst] getMaster] getType] ne "BLOCK" } {
    dict set netlist_registers [get_full_name $pin] 1
  }
}
set timed 0
dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
  foreach pin [dict keys $pins] {
    if { [dict exists $netlist_registers [get_full_name $pin]] } {
      dict unset netlist_registers [get_full_name $pin]
      incr timed
    }
  }
}
set untimed [dict size $netlist_registers]
line "registers with a clock arrival: %d of %d" $timed [expr { $timed + $untimed }]
foreach pin [lrange [dict keys $netlist_registers] 0 9] {
  line "  no clock arrival: %s" $pin
}
line "CHECK registers_%s %s %d registers without a clock arrival (none allowed)" $mode \
  [expr { $untimed == 0 ? "PASS" : "FAIL" }] $untimed
if { $mode eq "shift" } {
  set_case_analysis 1 [get_ports scan_en]
}
foreach corner $::env(CORNERS) {
  set summary [clock_summary $corner $regions]
  foreach text [dict get $summary lines] {
    line "%s" $text
  }
  dict set checks tap_spread_$corner [dict get $summary tap_spread] $::env(TOP_TAP_SPREAD_PS)
  dict set checks insertion_$corner [dict get $summary insertion] $::env(TOP_INSERTION_PS)
  dict set checks skew_$corner [dict get $summary skew] $::env(TOP_SKEW_PS)
}

# CLOCK-PIN SLEW
# The worst slew at any register's clock pin (flops, latches and clock gates' CLK), with both
# corners loaded, which is the slow corner's. Sign-off judges clock slew at the typical corner
# (60 ps); this line shows how near the slow corner comes to it.
set worst_slew 0.0
set worst_slew_pin ""
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  if { $slew > $worst_slew } {
    set worst_slew $slew
    set worst_slew_pin [get_full_name $pin]
  }
}
line "worst register clock-pin slew, slow corner: %.1f ps at %s" $worst_slew $worst_slew_pin

# TARGETS
dict for {name figures} $checks {
  lassign $figures value limit
  line "CHECK %s %s %.1f ps (at most %s ps)" $name [expr { $value <= $limit ? "PASS" : "FAIL" }] \
    $value $limit
}

# SLACK
foreach corner $::env(CORNERS) {
  set scene [sta::find_scene $corner]
  line "%s: setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps, TNS %.1f ps" $corner \
    [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
    [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]
}
close $report

report_checks -path_delay max -scenes [sta::find_scene slow] -group_path_count 5 -format end \
  > $::env(REPORT_FILE).paths
report_checks -path_delay min -scenes [sta::find_scene fast] -group_path_count 10 -format end \
  >> $::env(REPORT_FILE).paths
report_checks -path_delay max -scenes [sta::find_scene slow] -fields {slew cap fanout} \
  >> $::env(REPORT_FILE).paths
report_checks -path_delay min -scenes [sta::find_scene fast] -format full_clock_expanded \
  >> $::env(REPORT_FILE).paths
