source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPORT_ODB) $::env(REPORT_SDC)
estimate_parasitics -placement

set lines {}
foreach {scene side label} {slow max setup fast min hold} {
  set scene_object [sta::find_scene $scene]
  set worst [sta::worst_slack_scene $scene_object $side]
  set total [sta::total_negative_slack_scene_cmd $scene_object $side]
  lappend lines [format "%-22s %.1f ps" "${label}_wns_${scene}" [expr { min($worst, 0.0) * 1e12 }]]
  lappend lines [format "%-22s %.1f ps" "${label}_worst_slack_${scene}" [expr { $worst * 1e12 }]]
  lappend lines [format "%-22s %.1f ps" "${label}_tns_${scene}" [expr { $total * 1e12 }]]
}

# LOGIC DEPTH
# Cells between the startpoint and the endpoint on the worst setup paths.
set paths [find_timing_paths -path_delay max -scenes [sta::find_scene slow] -group_path_count 20 \
  -endpoint_path_count 1 -sort_by_slack]
foreach path_end $paths {
  set pins [[$path_end path] pins]
  set start [lindex $pins end]
  set ends [list [get_full_name [$start instance]] [get_full_name [[$path_end pin] instance]]]
  set cells {}
  foreach pin $pins {
    set name [get_full_name [$pin instance]]
    if { $name != "" && $name ni $ends } {
      lappend cells $name
    }
  }
  lappend lines [format "path %.1f ps depth %d from %s to %s" [expr { [$path_end slack] * 1e12 }] \
    [llength [lsort -unique $cells]] [get_full_name $start] [get_full_name [$path_end pin]]]
}

set report [open $::env(REPORT_FILE) w]
puts $report [join $lines "\n"]
puts $report ""
close $report
puts [join $lines "\n"]

report_checks -path_delay max -scenes [sta::find_scene slow] -group_path_count 5 \
  -fields {slew cap fanout} -format full_clock_expanded >> $::env(REPORT_FILE)
report_checks -path_delay min -scenes [sta::find_scene fast] -group_path_count 3 \
  -format full_clock_expanded >> $::env(REPORT_FILE)
