# TIMING OF THE ECO TOP
# The routed ECO top with its own extraction, in the flow's constraints with the interrupt
# output: the worst slack of each corner, and the paths into every endpoint that the ECO
# added or changed, the handshake ports included.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(IRQ_STAGE).odb
if { [file exists $::env(PLATFORM_DIR)/derate.tcl] } {
  source $::env(PLATFORM_DIR)/derate.tcl
}
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/$::env(IRQ_STAGE).spef
}
set ::clock_tree_built 1
source $::env(IRQ_FLOW_SDC)
set_propagated_clock [all_clocks]

# ENDPOINTS OF THE CHANGE
set block [ord::get_db_block]
set endpoints {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [string match u_apb_regs/irq_* $name] || [string match u_apb_regs/snap_prev* $name]
       || [string match u_apb_regs/snap_compare* $name]
       || [regexp {^u_apb_regs/(prdata\\\[[0-3]\\\]|pslverr)\$} $name] } {
    foreach pin {D SI} {
      if { [$inst findITerm $pin] != "NULL" } {
        set sta_pin [get_pins -quiet "$name/$pin"]
        if { [llength $sta_pin] != 1 } {
          utl::error FLW 1123 "ECO timing: no pin $name/$pin in the timer."
        }
        lappend endpoints $sta_pin
      }
    }
  }
}
lappend endpoints [get_ports irq] {*}[get_ports {vox_ready rb_valid pready}]
utl::info FLW 1120 "ECO timing: [llength $endpoints] endpoints of the change."

set report [open $::env(REPORTS_DIR)/irq_eco_timing_$::env(IRQ_STAGE).txt w]
set missed {}
foreach corner $::env(CORNERS) {
  set scene [sta::find_scene $corner]
  set line [format "%s: setup WNS %.1f ps, hold WNS %.1f ps (whole top)" $corner \
    [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
  puts $report $line
  utl::info FLW 1121 "ECO timing, $line"
}
foreach corner $::env(CORNERS) {
  foreach check {max min} {
    set worst ""
    foreach pin $endpoints {
      foreach path [find_timing_paths -to $pin -path_delay $check -scenes [sta::find_scene $corner] -group_path_count 1] {
        set slack [sta::time_sta_ui [$path slack]]
        if { $worst eq "" || $slack < [lindex $worst 0] } {
          set worst [list $slack [get_full_name [$path pin]]]
        }
      }
    }
    set line [format "%s %s: worst slack of the change %.1f ps at %s" $corner \
      [expr { $check == "max" ? "setup" : "hold" }] {*}$worst]
    puts $report $line
    utl::info FLW 1122 "ECO timing, $line"
    if { [lindex $worst 0] < 0 } {
      lappend missed $line
    }
  }
}
close $report
report_checks -through [get_cells -quiet {u_apb_regs/irq_*}] -path_delay min -scenes [sta::find_scene fast] -group_path_count 5 -format full_clock_expanded > $::env(REPORTS_DIR)/irq_eco_hold_paths.txt
report_checks -through [get_cells -quiet {u_apb_regs/irq_*}] -path_delay max -scenes [sta::find_scene slow] -group_path_count 5 -format full_clock_expanded > $::env(REPORTS_DIR)/irq_eco_setup_paths.txt

report_checks -through [get_cells handshake_*] -path_delay max -scenes [sta::find_scene slow] -group_path_count 3 -format full_clock_expanded > $::env(REPORTS_DIR)/irq_eco_handshake_paths.txt
report_checks -through [get_cells handshake_*] -path_delay min -scenes [sta::find_scene fast] -group_path_count 3 -format full_clock_expanded >> $::env(REPORTS_DIR)/irq_eco_handshake_paths.txt

if { [info exists ::env(IRQ_SDC_OUT)] } {
  write_sdc $::env(IRQ_SDC_OUT)
}
if { [llength $missed] > 0 } {
  utl::error FLW 1132 "ECO timing: the change misses [join $missed {; }]."
}
