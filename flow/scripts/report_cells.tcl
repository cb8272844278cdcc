read_db $::env(RESULTS_DIR)/$::env(REPORT_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# COUNT
# Tap, filler and decap cells are physical only and are left out of the cell count.
set counts [dict create cells 0 macros 0 physical 0 flops 0 scan_flops 0 clock_gates 0 \
  buffers 0 inverters 0 LVT 0 RVT 0 SLVT 0]
set cell_area 0
set macro_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if { [$master getType] == "BLOCK" } {
    dict incr counts macros
    set macro_area [expr { $macro_area + [$master getArea] }]
    continue
  }
  if { [regexp {^(TAPCELL|FILLER|DECAP)} $name] } {
    dict incr counts physical
    continue
  }
  dict incr counts cells
  set cell_area [expr { $cell_area + [$master getArea] }]
  switch -regexp -- $name {
    {^SDF} { dict incr counts flops; dict incr counts scan_flops }
    {^DFF} { dict incr counts flops }
    {^ICG} { dict incr counts clock_gates }
    {^BUF} { dict incr counts buffers }
    {^(INV|HB)} { dict incr counts inverters }
  }
  switch -regexp -- $name {
    {_SL$} { dict incr counts SLVT }
    {_L$} { dict incr counts LVT }
    {_R$} { dict incr counts RVT }
  }
}

set lines {}
dict for {key value} $counts {
  lappend lines [format "%-22s %d" $key $value]
}
set cells [dict get $counts cells]
foreach vt {LVT RVT SLVT} {
  lappend lines [format "%-22s %.1f" ${vt}_percent [expr { 100.0 * [dict get $counts $vt] / max($cells, 1) }]]
}
set cell_area [expr { double($cell_area) / $dbu / $dbu }]
set macro_area [expr { double($macro_area) / $dbu / $dbu }]
lappend lines [format "%-22s %.1f" cell_area_um2 $cell_area]
lappend lines [format "%-22s %.1f" macro_area_um2 $macro_area]

# OUTLINE
set core [$block getCoreArea]
if { [$core dx] > 0 } {
  set width [expr { double([$core dx]) / $dbu }]
  set height [expr { double([$core dy]) / $dbu }]
  lappend lines [format "%-22s %.3f x %.3f" core_um $width $height]
  lappend lines [format "%-22s %.1f" core_area_um2 [expr { $width * $height }]]
  lappend lines [format "%-22s %.1f" utilisation_percent \
    [expr { 100.0 * ($cell_area + $macro_area) / ($width * $height) }]]
}

set report [open $::env(REPORT_FILE) w]
puts $report [join $lines "\n"]
close $report
puts [join $lines "\n"]

# The specification allows SLVT on at most 35% of the cells.
if { [dict get $counts SLVT] > 0.35 * $cells } {
  utl::error FLW 920 "SLVT on [dict get $counts SLVT] of $cells cells, over 35%."
}
