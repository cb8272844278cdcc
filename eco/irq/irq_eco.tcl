# INTERRUPT ECO ON THE ROUTED TOP
# Starts from release 1.0's routed top (6_0_base.odb, a copy of its 6_final.odb), adds the cells
# of eco/irq/rbb_irq_eco.sv as mapped by eco/irq/map_eco.ys, places only them, clocks and
# stitches the new flops, and routes the nets that changed. Writes 5_eco_routed.odb; the
# extraction and the repairs follow in sessions of their own (extract_parasitics drops the
# router's patches from the database).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_base.odb 6_0_base.sdc
package require json
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# The global router follows every change from here, so that only the changed nets get new
# global routes. The new nets stay off M6 and M7, which carry the clock tree's trunk and
# branches: the layer range takes effect only when set before the incremental start, and new
# nets on M6 beside a branch of region 1's channel tap once moved its port registers' clock by
# 5 ps.
source $::env(PLATFORM_DIR)/fastroute.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(IRQ_TOP_LAYER)
global_route -start_incremental

# BASE REGISTERS AND NETS
# A register goes by its RTL name: the instance name without escapes and the flop-type suffix.
set registers [dict create]
foreach inst [$block getInsts] {
  if { [regexp {^([^$]+)\$_[A-Z0-9_]+$} [string map {\\ ""} [$inst getName]] -> name] } {
    dict set registers $name $inst
  }
}

proc base_register { name } {
  if { ![dict exists $::registers $name] } {
    utl::error FLW 1101 "ECO: the base has no register $name."
  }
  return [dict get $::registers $name]
}

proc pin_net { inst pin } {
  set net [[$inst findITerm $pin] getNet]
  if { $net == "NULL" } {
    utl::error FLW 1102 "ECO: [$inst getName]/$pin is not connected."
  }
  return $net
}

proc output_iterm { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return "NULL"
}

# An input port's net after the port and hold buffers in front of the logic, so that the new
# logic sees the same input delay as the base's.
proc input_net { port } {
  set bterm [$::block findBTerm $port]
  if { $bterm == "NULL" } {
    utl::error FLW 1103 "ECO: the base has no port $port."
  }
  set net [$bterm getNet]
  while { 1 } {
    set loads [lmap iterm [$net getITerms] { if { [$iterm isInputSignal] } { set iterm } else continue }]
    if { [llength $loads] != 1 } {
      break
    }
    set inst [[lindex $loads 0] getInst]
    if { ![regexp {^(BUF|HB)} [[$inst getMaster] getName]] } {
      break
    }
    set net [[output_iterm $inst] getNet]
  }
  return $net
}

proc find_inst { name } {
  set inst [$::block findInst $name]
  if { $inst == "NULL" } {
    utl::error FLW 1125 "ECO: the base has no instance $name."
  }
  return $inst
}

proc find_net { name } {
  set net [$::block findNet $name]
  if { $net == "NULL" } {
    utl::error FLW 1104 "ECO: the base has no net $name."
  }
  return $net
}

proc driver_location { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [[$iterm getInst] getLocation]
    }
  }
  utl::error FLW 1114 "ECO: net [$net getName] has no driver."
}

# HANDSHAKE PORTS
# The gate of each handshake port goes in front of the buffer that drives the port, so that
# the pin, its buffer and the register stay as they are.
set handshake_ports {vox_ready rb_valid pready}
set handshake_points [dict create]
foreach port $handshake_ports {
  set bterm [$block findBTerm $port]
  if { $bterm == "NULL" } {
    utl::error FLW 1103 "ECO: the base has no port $port."
  }
  set driver [lindex [lmap iterm [[$bterm getNet] getITerms] { if { [$iterm isOutputSignal] } { set iterm } else continue }] 0]
  if { $driver eq "" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]] } {
    utl::error FLW 1128 "ECO: port $port is not driven by a buffer or hold buffer."
  }
  dict set handshake_points $port [[$driver getInst] findITerm A]
}

# Each gate takes its reset from a net of the reset's buffer tree through a branch of its own:
# a buffer beside that net's driver, and repeaters every IRQ_REPEATER_UM on the way to the
# gate. The tree's nets thus see one buffer input each, since the tree drives paths that are
# among the top's slowest. The net is the one whose driver's arrival plus IRQ_TAP_PS_PER_UM for
# each um to the gate is least, so that the port budget keeps its margin.
set anchors [dict create]
set branches [dict create]
set first_buffers [dict create]
proc tree_nets { root } {
  set nets [list $root]
  for { set i 0 } { $i < [llength $nets] } { incr i } {
    foreach iterm [[lindex $nets $i] getITerms] {
      set inst [$iterm getInst]
      if { ![$iterm isInputSignal] || ![regexp {^BUF} [[$inst getMaster] getName]] } {
        continue
      }
      set next [[output_iterm $inst] getNet]
      if { $next != "NULL" && $next ni $nets } {
        lappend nets $next
      }
    }
  }
  return $nets
}

proc reset_branch { port root_name } {
  if { ![info exists ::parasitics_estimated] } {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
    set ::parasitics_estimated 1
  }
  lassign [[[dict get $::handshake_points $port] getInst] getLocation] gate_x gate_y
  set best ""
  foreach net [tree_nets [find_net $root_name]] {
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    set pin [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
    set arrival [expr { max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall]) }]
    lassign [[$driver getInst] getLocation] x y
    set distance [expr { (abs($x - $gate_x) + abs($y - $gate_y)) / double($::dbu) }]
    set cost [expr { $arrival + $::env(IRQ_TAP_PS_PER_UM) * $distance }]
    if { $best eq "" || $cost < [lindex $best 0] } {
      set best [list $cost $net $x $y $arrival $distance]
    }
  }
  lassign $best cost net x y arrival distance
  set count [expr { max(1, int(ceil($distance / $::env(IRQ_REPEATER_UM)))) }]
  set previous $net
  for { set k 0 } { $k < $count } { incr k } {
    # Gates that take the same net share its first buffer.
    if { $k == 0 && [dict exists $::first_buffers $net] } {
      set previous [dict get $::first_buffers $net]
      continue
    }
    set buffer [odb::dbInst_create $::block [$::db findMaster $::env(IRQ_BRANCH_BUFFER)] handshake_reset_buffer_${port}_$k]
    set next [odb::dbNet_create $::block handshake_reset_${port}_$k]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $next
    dict set ::anchors $buffer [list [expr { round($x + ($gate_x - $x) * $k / double($count)) }] \
      [expr { round($y + ($gate_y - $y) * $k / double($count)) }]]
    dict lappend ::branches $port $buffer
    if { $k == 0 } {
      dict set ::first_buffers $net $next
    }
    set previous $next
  }
  utl::info FLW 1130 [format "ECO: the gate of %s takes %s from %s (arrival %.1f ps, %.1f um away) through %d buffer(s)." \
    $port $root_name [$net getName] $arrival $distance $count]
  return $previous
}

# Each input of rbb_irq_eco, bit by bit, as a net of the base.
proc base_input { port bit } {
  switch -- $port {
    preset_n { return [find_net apb_rst_n] }
    paddr { return [input_net "paddr\[$bit\]"] }
    pwdata { return [input_net "pwdata\[$bit\]"] }
    psel - penable - pwrite { return [input_net $port] }
    pready_n { return [pin_net [base_register u_apb_regs/pready] QN] }
    snap_capture { return [find_net u_apb_regs/snap_capture] }
    snap_valid_n { return [pin_net [base_register u_apb_regs/snap_valid] QN] }
    core_reset_seen_n { return [pin_net [base_register u_apb_regs/core_reset_seen] QN] }
    snap_valid_next_base { return [pin_net [base_register u_apb_regs/snap_valid] D] }
    core_reset_seen_next_base { return [pin_net [base_register u_apb_regs/core_reset_seen] D] }
    snap_gate_enable_base { return [pin_net [find_inst u_apb_regs/u_snap_apb_gate/u_icg] ENA] }
    core_reset_apb_n { return [pin_net [base_register {u_apb_regs/u_sync_apb/q[2]}] QN] }
    snap_apb_n {
      set index [expr { $bit < 3 ? $bit : $bit + 1 }]
      return [pin_net [base_register "u_apb_regs/snap_apb\[$index\]"] QN]
    }
    prdata_next_base { return [pin_net [base_register "u_apb_regs/prdata\[$bit\]"] D] }
    pslverr_next_base { return [pin_net [base_register u_apb_regs/pslverr] D] }
    vox_ready_held { return [[dict get $::handshake_points vox_ready] getNet] }
    rb_valid_held { return [[dict get $::handshake_points rb_valid] getNet] }
    pready_held { return [[dict get $::handshake_points pready] getNet] }
    core_reset_vox_n { return [reset_branch vox_ready core_rst_n] }
    core_reset_rb_n { return [reset_branch rb_valid core_rst_n] }
    apb_reset_pready_n { return [reset_branch pready apb_rst_n] }
  }
  utl::error FLW 1105 "ECO: no base net for the input $port\[$bit\]."
}

# NETLIST OF THE CHANGE
set json_file [open $::env(IRQ_ECO_NETLIST)]
set netlist [dict get [json::json2dict [read $json_file]] modules rbb_irq_eco]
close $json_file

set nets [dict create]
set clock_bits [dict create]
set gate_bits [dict create]
set outputs [dict create]
dict for {port info} [dict get $netlist ports] {
  set bits [dict get $info bits]
  for { set i 0 } { $i < [llength $bits] } { incr i } {
    set bit [lindex $bits $i]
    if { $port in {pclk snap_clk} } {
      dict set clock_bits $bit $port
    } elseif { [dict get $info direction] == "input" } {
      dict set nets $bit [base_input $port $i]
    } elseif { $port in $handshake_ports } {
      set net [odb::dbNet_create $block "handshake_$port"]
      dict set nets $bit $net
      dict set outputs $port $i $net
      dict set gate_bits $bit $port
    } else {
      set net [odb::dbNet_create $block "u_apb_regs/irq_eco_${port}_$i"]
      dict set nets $bit $net
      dict set outputs $port $i $net
    }
  }
}

proc eco_net { bit } {
  if { ![dict exists $::nets $bit] } {
    if { $bit in {0 1} } {
      utl::error FLW 1106 "ECO: the mapped change has a constant input; map it again with tie cells."
    }
    dict set ::nets $bit [odb::dbNet_create $::block "u_apb_regs/irq_eco_net_$bit"]
  }
  return [dict get $::nets $bit]
}

# Flops become the base's scan flop, named as the patched RTL's synthesis names them.
set scan_flop [$db findMaster $::env(IRQ_SCAN_FLOP)]
set new_cells {}
set new_flops {}
dict for {name cell} [dict get $netlist cells] {
  set type [dict get $cell type]
  set flop [string match "DFFHQN*" $type]
  set master [expr { $flop ? $scan_flop : [$db findMaster $type] }]
  if { $master == "NULL" } {
    utl::error FLW 1107 "ECO: no master $type."
  }
  set inst_name "u_apb_regs/[string map {[ \\[ ] \\]} [string trimleft $name \\]]"
  if { ![string match {$*} $name] && !$flop } {
    set inst_name "u_apb_regs/irq_eco_[string trimleft $name \\]"
  } elseif { [string match {$*} $name] } {
    set inst_name "u_apb_regs/irq_eco_[llength $new_cells]"
  }
  foreach bits [dict values [dict get $cell connections]] {
    if { [dict exists $gate_bits [lindex $bits 0]] } {
      set inst_name "handshake_[dict get $gate_bits [lindex $bits 0]]_gate"
    }
  }
  set inst [odb::dbInst_create $block $master $inst_name]
  lappend new_cells $inst
  if { $flop } {
    lappend new_flops $inst
  }
  dict for {pin bits} [dict get $cell connections] {
    set bit [lindex $bits 0]
    if { [dict exists $clock_bits $bit] } {
      dict set flop_clock $inst [dict get $clock_bits $bit]
      continue
    }
    [$inst findITerm $pin] connect [eco_net $bit]
  }
}
foreach buffers [dict values $branches] {
  lappend new_cells {*}$buffers
}
utl::info FLW 1108 "ECO: [llength $new_cells] cells, [llength $new_flops] of them flops."

# D PINS AND THE PIN
# The registers whose next state changes (prdata[3:0], pslverr, snap_valid, core_reset_seen)
# and the snapshot's clock gate take their input from the new logic; their old nets stay as
# the new logic's inputs.
for { set i 0 } { $i < 4 } { incr i } {
  set iterm [[base_register "u_apb_regs/prdata\[$i\]"] findITerm D]
  $iterm disconnect
  $iterm connect [dict get $outputs prdata_next $i]
}
foreach {register pin port} {
  u_apb_regs/pslverr D pslverr_next
  u_apb_regs/snap_valid D snap_valid_next
  u_apb_regs/core_reset_seen D core_reset_seen_next
} {
  set iterm [[base_register $register] findITerm $pin]
  $iterm disconnect
  $iterm connect [dict get $outputs $port 0]
}
set iterm [[find_inst u_apb_regs/u_snap_apb_gate/u_icg] findITerm ENA]
$iterm disconnect
$iterm connect [dict get $outputs snap_gate_enable 0]

foreach port $handshake_ports {
  set iterm [dict get $handshake_points $port]
  set gate_net [dict get $outputs $port 0]
  $iterm disconnect
  $iterm connect $gate_net
  set gate [[lindex [lmap term [$gate_net getITerms] { if { [$term isOutputSignal] } { set term } else continue }] 0] getInst]
  dict set anchors $gate [[$iterm getInst] getLocation]
}

set port_net [odb::dbNet_create $block irq]
set bterm [odb::dbBTerm_create $port_net irq]
$bterm setIoType OUTPUT
$bterm setSigType SIGNAL
set buffer [odb::dbInst_create $block [$db findMaster $::env(IRQ_PORT_BUFFER)] irq_output_buffer]
[$buffer findITerm A] connect [dict get $outputs irq 0]
[$buffer findITerm Y] connect $port_net
lappend new_cells $buffer

# The pin takes the next free place above pslverr's, at the APB pins' own spacing, on the same
# layer and edge.
set reference [lindex [[$block findBTerm pslverr] getBPins] 0]
set reference_box [lindex [$reference getBoxes] 0]
set layer [$reference_box getTechLayer]
set below [lindex [[lindex [[$block findBTerm pready] getBPins] 0] getBoxes] 0]
set spacing [expr { [$reference_box yMin] - [$below yMin] }]
set height [expr { [$reference_box yMax] - [$reference_box yMin] }]
proc pin_place_taken { layer x y height spacing } {
  foreach other [$::block getBTerms] {
    foreach bpin [$other getBPins] {
      foreach box [$bpin getBoxes] {
        if { [$box getTechLayer] == $layer && [$box xMin] == $x
             && [$box yMin] < $y + $height + $spacing / 2 && [$box yMax] > $y - $spacing / 2 } {
          return 1
        }
      }
    }
  }
  return 0
}
set y [expr { [$reference_box yMin] + $spacing }]
while { [pin_place_taken $layer [$reference_box xMin] $y $height $spacing] } {
  incr y $spacing
}
set bpin [odb::dbBPin_create $bterm]
odb::dbBox_create $bpin $layer [$reference_box xMin] $y [$reference_box xMax] [expr { $y + $height }]
$bpin setPlacementStatus [$reference getPlacementStatus]
utl::info FLW 1109 "ECO: pin irq on [$layer getName] at ([expr { [$reference_box xMin] / double($dbu) }], [expr { $y / double($dbu) }]) um."

# A netlist writer can't give a cell and a net one name, so every new name is checked against both.
foreach inst $new_cells {
  if { [$block findNet [$inst getName]] != "NULL" } {
    utl::error FLW 1131 "ECO: the new cell [$inst getName] has the name of a net."
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && [$block findInst [$net getName]] != "NULL" } {
      utl::error FLW 1131 "ECO: the net [$net getName] has the name of a cell."
    }
  }
}

# PLACEMENT
# Each new cell starts at the mean of the placed cells and pins it joins, repeated until the
# cells that join only new ones have a place too; the placer then legalises only new cells.
proc net_points { net skip } {
  set points {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { $inst == $skip || ![$inst isPlaced] } {
      continue
    }
    lappend points [$inst getLocation]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend points [list [$box xMin] [$box yMin]]
  }
  return $points
}

set unplaced $new_cells
for { set round 0 } { [llength $unplaced] > 0 && $round < 10 } { incr round } {
  set still {}
  foreach inst $unplaced {
    if { [dict exists $anchors $inst] } {
      $inst setLocation {*}[dict get $anchors $inst]
      $inst setPlacementStatus PLACED
      continue
    }
    set points {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net == "NULL" || [$net getSigType] in {POWER GROUND CLOCK} } {
        continue
      }
      if { [llength [$net getITerms]] > 40 } {
        continue
      }
      lappend points {*}[net_points $net $inst]
    }
    if { [llength $points] == 0 } {
      lappend still $inst
      continue
    }
    set x [expr { round([tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / double([llength $points])) }]
    set y [expr { round([tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / double([llength $points])) }]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  set unplaced $still
}
if { [llength $unplaced] > 0 } {
  utl::error FLW 1110 "ECO: [llength $unplaced] new cells have no placed neighbour."
}

# Fillers and decaps near the new cells give way; the others stay, and every start cell is locked.
# The new cells lie in a few groups (the APB corner and each handshake port), each with a region
# of its own; regions that meet are joined.
set region_margin [expr { 20 * $dbu }]
set regions {}
foreach inst $new_cells {
  lassign [$inst getLocation] x y
  lappend regions [list [expr { $x - $region_margin }] [expr { $y - $region_margin }] \
    [expr { $x + $region_margin }] [expr { $y + $region_margin }]]
}
proc merge_boxes { boxes } {
  set joined 1
  while { $joined } {
    set joined 0
    set separate {}
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      set index -1
      foreach other $separate {
        incr index
        lassign $other u0 v0 u1 v1
        if { $x0 <= $u1 && $u0 <= $x1 && $y0 <= $v1 && $v0 <= $y1 } {
          lset separate $index [list [expr { min($x0, $u0) }] [expr { min($y0, $v0) }] [expr { max($x1, $u1) }] [expr { max($y1, $v1) }]]
          set joined 1
          set box ""
          break
        }
      }
      if { $box ne "" } {
        lappend separate $box
      }
    }
    set boxes $separate
  }
  return $boxes
}
set regions [merge_boxes $regions]
utl::info FLW 1129 "ECO: [llength $regions] regions: [lmap box $regions { lmap value $box { expr { $value / double($dbu) } } }] um."

proc in_regions { x y } {
  foreach box $::regions {
    lassign $box x0 y0 x1 y1
    if { $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1 } {
      return 1
    }
  }
  return 0
}
set removed_fill {}
set removed_boxes {}
set locked {}
foreach inst [$block getInsts] {
  if { $inst in $new_cells } {
    continue
  }
  set master [$inst getMaster]
  if { [regexp {^(FILLER|DECAP)} [$master getName]] } {
    lassign [$inst getLocation] x y
    if { [in_regions $x $y] } {
      lappend removed_fill [list [$inst getName] [$master getName] $x $y [$inst getOrient] [$inst getPlacementStatus]]
      set box [$inst getBBox]
      lappend removed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      odb::dbInst_destroy $inst
      continue
    }
  }
  if { [$inst getPlacementStatus] == "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
utl::info FLW 1111 "ECO: [llength $removed_fill] fill cells taken out in the new cells' regions."

detailed_placement
set moved 0.0
foreach inst $new_cells {
  if { ![$inst isPlaced] } {
    utl::error FLW 1112 "ECO: [$inst getName] was not placed."
  }
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# The fill that the new cells do not cover goes back as it was, and new fill closes the gaps.
proc overlaps { box0 box1 } {
  return [expr { [$box0 xMin] < [$box1 xMax] && [$box1 xMin] < [$box0 xMax] && [$box0 yMin] < [$box1 yMax] && [$box1 yMin] < [$box0 yMax] }]
}
set restored 0
foreach fill $removed_fill {
  lassign $fill name master_name x y orient status
  set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus $status
  set box [$inst getBBox]
  set covered 0
  foreach cell $new_cells {
    if { [overlaps $box [$cell getBBox]] } {
      set covered 1
      break
    }
  }
  if { $covered } {
    odb::dbInst_destroy $inst
  } else {
    incr restored
  }
}

# The placer keeps its own map of the rows from before the fill was put back, so its filler
# step would fill over it: the gaps in the regions are filled here instead, widest cell first.
set fill_masters {}
foreach name $::env(FILL_CELLS) {
  if { [string match *_R $name] } {
    lappend fill_masters [$db findMaster $name]
  }
}
set fill_masters [lsort -decreasing -command { apply {{a b} { expr { [$a getWidth] - [$b getWidth] }}} } $fill_masters]
# A fill cell taken out across a region's edge leaves its whole width to fill.
set gap_fill 0
foreach region [merge_boxes [concat $regions $removed_boxes]] {
  lassign $region x0 y0 x1 y1
  set occupied [dict create]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if { [$box xMax] <= $x0 || [$box xMin] >= $x1 || [$box yMax] <= $y0 || [$box yMin] >= $y1 } {
      continue
    }
    dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
  }
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if { [$row_box yMin] < $y0 || [$row_box yMin] >= $y1 || [$row_box xMax] <= $x0 || [$row_box xMin] >= $x1 } {
      continue
    }
    set site_width [[$row getSite] getWidth]
    set spans [lsort -integer -index 0 [expr { [dict exists $occupied [$row_box yMin]] ? [dict get $occupied [$row_box yMin]] : {} }]]
    set x [expr { max([$row_box xMin], [$row_box xMin] + (($x0 - [$row_box xMin] + $site_width - 1) / $site_width) * $site_width) }]
    set end [expr { [$row_box xMin] + ((min([$row_box xMax], $x1) - [$row_box xMin]) / $site_width) * $site_width }]
    lappend spans [list $end $end]
    foreach span $spans {
      lassign $span start end
      while { $x < $start } {
        foreach master $fill_masters {
          if { $x + [$master getWidth] <= $start } {
            break
          }
        }
        if { $x + [$master getWidth] > $start } {
          utl::error FLW 1118 "ECO: a gap of [expr { $start - $x }] at ($x, [$row_box yMin]) takes no fill cell."
        }
        set fill [odb::dbInst_create $block $master "IRQ_FILL_$gap_fill"]
        $fill setOrient [$row getOrient]
        $fill setLocation $x [$row_box yMin]
        $fill setPlacementStatus PLACED
        incr gap_fill
        incr x [$master getWidth]
      }
      set x [expr { max($x, $end) }]
    }
  }
}
utl::info FLW 1113 "ECO: [expr { [llength $removed_fill] - $restored }] fill cells under new cells removed, $restored put back, $gap_fill new ones in the gaps."

# CLOCKS AND SCAN
# A new flop hangs on the nearest leaf net of its family: the APB registers' leaves for pclk,
# the snapshot's gated leaves for snap_clk. The family is read from the base's own registers.
proc leaf_nets { pattern } {
  set leaves {}
  dict for {name inst} $::registers {
    if { ![string match $pattern $name] } {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    if { $net != "NULL" && $net ni $leaves } {
      lappend leaves $net
    }
  }
  return $leaves
}

proc nearest { inst candidates location_proc } {
  lassign [$inst getLocation] x y
  set best ""
  set best_distance 0
  foreach candidate $candidates {
    lassign [$location_proc $candidate] cx cy
    set distance [expr { abs($cx - $x) + abs($cy - $y) }]
    if { $best eq "" || $distance < $best_distance } {
      set best $candidate
      set best_distance $distance
    }
  }
  return $best
}

set families [dict create \
  pclk [leaf_nets {u_apb_regs/prdata*}] \
  snap_clk [leaf_nets {u_apb_regs/snap_apb*}]]
foreach inst $new_flops {
  set leaves [dict get $families [dict get $flop_clock $inst]]
  [$inst findITerm CLK] connect [nearest $inst $leaves driver_location]
}

# The new flops join chain 66 between its last APB register and the lockup latch in front of
# the core's registers, in the order of a nearest-neighbour walk from that register.
proc inst_location { inst } {
  return [$inst getLocation]
}
set lockup [$block findInst scan_lockup_66]
set chain_net [pin_net $lockup D]
set last_register [[lindex [lmap iterm [$chain_net getITerms] { if { [$iterm isOutputSignal] } { set iterm } else continue }] 0] getInst]
set apb_flops [lmap {name inst} $registers { if { [string match u_apb_regs/* $name] && [$inst findITerm SE] != "NULL" } { set inst } else continue }]
set order {}
set left $new_flops
set previous $last_register
while { [llength $left] > 0 } {
  set next [nearest $previous $left inst_location]
  lappend order $next
  set left [lsearch -all -inline -not -exact $left $next]
  set previous $next
}
[$lockup findITerm D] disconnect
set previous_net $chain_net
foreach inst $order {
  [$inst findITerm SI] connect $previous_net
  [$inst findITerm SE] connect [pin_net [nearest $inst $apb_flops inst_location] SE]
  set previous_net [pin_net $inst QN]
}
[$lockup findITerm D] connect $previous_net
utl::info FLW 1115 "ECO: chain 66 takes [llength $order] flops after [$last_register getName]."

# The chain list of the base, with the new flops in front of the lockup latch.
set base_chains [open $::env(IRQ_BASE_REPORTS)/scan_chains.txt]
set chains [open $::env(REPORTS_DIR)/scan_chains.txt w]
set inserted 0
while { [gets $base_chains line] >= 0 } {
  if { $line eq "66 scan_lockup_66" } {
    foreach inst $order {
      puts $chains "66 [$inst getName]"
    }
    set inserted 1
  }
  puts $chains $line
}
close $base_chains
close $chains
if { !$inserted } {
  utl::error FLW 1119 "ECO: the base's chain list has no lockup latch scan_lockup_66."
}

# ROUTING
# Every net with a new or moved pin loses its wire and gets a new global route; the router
# then routes those nets and keeps every other wire.
set changed {}
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && [$net getSigType] ni {POWER GROUND} && $net ni $changed } {
      lappend changed $net
    }
  }
}
foreach net [list $chain_net $port_net] {
  if { $net ni $changed } {
    lappend changed $net
  }
}

foreach net $changed {
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
set report [open $::env(REPORTS_DIR)/irq_eco_nets.txt w]
foreach net $changed {
  puts $report [$net getName]
}
close $report
utl::info FLW 1116 "ECO: [llength $changed] nets to route."
global_connect
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/irq_eco_congestion.rpt

# The incremental route still gives some new nets guides on M6 and M7. Each such guide moves two
# layers down, to the layer of the same direction in the same gcell, so that the guides stay
# joined; the detailed router then keeps the nets on IRQ_TOP_LAYER and below.
set tech [$db getTech]
set top_level [[$tech findLayer $::env(IRQ_TOP_LAYER)] getRoutingLevel]
proc lower_layer { layer } {
  if { $layer == "NULL" || [$layer getRoutingLevel] <= $::top_level } {
    return $layer
  }
  return [$::tech findRoutingLayer [expr { [$layer getRoutingLevel] - 2 * (([$layer getRoutingLevel] - $::top_level + 1) / 2) }]]
}
set lowered 0
foreach net $changed {
  foreach guide [$net getGuides] {
    if { [[$guide getLayer] getRoutingLevel] <= $top_level } {
      continue
    }
    set box [$guide getBox]
    set moved [odb::dbGuide_create $net [lower_layer [$guide getLayer]] [lower_layer [$guide getViaLayer]] \
      [odb::new_Rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]] [$guide isCongested]]
    $moved setIsJumper [$guide isJumper]
    $moved setIsConnectedToTerm [$guide isConnectedToTerm]
    odb::dbGuide_destroy $guide
    incr lowered
  }
}
utl::info FLW 1134 "ECO: $lowered guides of the new nets moved down below $::env(IRQ_TOP_LAYER)."
foreach net $changed {
  foreach guide [$net getGuides] {
    if { [[$guide getLayer] getRoutingLevel] > $top_level } {
      utl::error FLW 1133 "ECO: [$net getName] has a global route on [[$guide getLayer] getName], above $::env(IRQ_TOP_LAYER)."
    }
  }
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# HELD WIRES
# The router writes back every wire it reads, and on the base top that dropped the tapers of
# the clock trunk's non-default wires and moved every clk arrival by about 3 ps. The wires with
# a non-default rule are therefore detached and their nets made special for the route, and
# their shapes stand as special wires, which the router only avoids. All of them do: with
# only those near the change standing, a net that the router took again elsewhere was laid
# over a held wire that it could not see (an LVS short between two clock nets).
# Afterwards each wire goes back to its net unchanged. Every other wire stays with its net, so
# that the router keeps all spacing rules against it and may route it again: holding those
# as special shapes too left 91 corner-spacing and end-of-line faults that the router does not
# check against special wires.
set dbu_margin [expr { 10 * $dbu }]
set boxes {}
foreach net $changed {
  foreach guide [$net getGuides] {
    lappend boxes [$guide getBox]
  }
  foreach iterm [$net getITerms] {
    lappend boxes [$iterm getBBox]
  }
}
set route_region [list \
  [expr { [tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]] - $dbu_margin }] \
  [expr { [tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]] - $dbu_margin }] \
  [expr { [tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]] + $dbu_margin }] \
  [expr { [tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]] + $dbu_margin }]]
lassign $route_region rx0 ry0 rx1 ry1

# The base's clock nets as they are before the route, so that the log names any that the
# router takes again (FLW-1137).
proc wire_signature { wire } {
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set shapes {}
  $paths begin $wire
  while { [$paths getNextPath $path] } {
    while { [$paths getNextShape $path_shape] } {
      set shape [$path_shape cget -shape]
      if { [$shape isVia] } {
        set point [$path_shape cget -point]
        lappend shapes [list V [$point getX] [$point getY]]
      } else {
        lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  return [lsort $shapes]
}
set clock_wires [dict create]
foreach net [$block getNets] {
  if { [$net getSigType] == "CLOCK" && [$net getWire] != "NULL" && $net ni $changed } {
    dict set clock_wires $net [wire_signature [$net getWire]]
  }
}

# CLOCK KEEP-OUT BANDS
# The router may route again any base net next to a changed one, and it leaves the net's
# guides where it must: in the tenth run three base nets that had run on M2 to M4 came back on
# M6 at minimum spacing beside the trunk of region 1's channel tap (2.1 fF), and that region's
# port registers came 1.9 ps later. For the route, the track on each side of every clock wire
# of IRQ_CLOCK_BAND_LAYERS inside the route region is an obstruction where that track and the
# next one are free; each band ends IRQ_CLOCK_BAND_END_UM short of any other shape, so that no
# line-end rule binds against it. The bands go again after the route.
set band_layers {}
foreach name $::env(IRQ_CLOCK_BAND_LAYERS) {
  set layer [$tech findLayer $name]
  if { $layer == "NULL" || [$layer getType] != "ROUTING" } {
    utl::error FLW 1135 "ECO: $name is not a routing layer."
  }
  lappend band_layers $layer
}
set band_bin [expr { 5 * $dbu }]
set band_end [expr { round($::env(IRQ_CLOCK_BAND_END_UM) * $dbu) }]
set occupied [dict create]
proc occupy { layer x0 y0 x1 y1 {owner 0} } {
  if { $layer ni $::band_layers || $x1 < $::rx0 || $x0 > $::rx1 || $y1 < $::ry0 || $y0 > $::ry1 } {
    return
  }
  for { set bx [expr { $x0 / $::band_bin }] } { $bx <= $x1 / $::band_bin } { incr bx } {
    for { set by [expr { $y0 / $::band_bin }] } { $by <= $y1 / $::band_bin } { incr by } {
      dict lappend ::occupied "[$layer getName],$bx,$by" [list $x0 $y0 $x1 $y1 $owner]
    }
  }
}
proc occupy_via { via box {owner 0} } {
  foreach layer [list [$via getBottomLayer] [$via getTopLayer]] {
    occupy $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] $owner
  }
}
set clock_shapes {}
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if { $wire != "NULL" } {
    set clock [expr { [$net getSigType] == "CLOCK" }]
    $paths begin $wire
    while { [$paths getNextPath $path] } {
      while { [$paths getNextShape $path_shape] } {
        set shape [$path_shape cget -shape]
        if { [$shape isVia] } {
          set via [$shape getTechVia]
          if { $via == "NULL" } {
            set via [$shape getVia]
          }
          occupy_via $via [$shape getBox] [$net getId]
        } else {
          set layer [$shape getTechLayer]
          lassign [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] x0 y0 x1 y1
          occupy $layer $x0 $y0 $x1 $y1 [$net getId]
          if { $clock && $layer in $band_layers } {
            lappend clock_shapes [list $layer $x0 $y0 $x1 $y1 [$net getId]]
          }
        }
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if { [$sbox isVia] } {
        set via [$sbox getTechVia]
        if { $via == "NULL" } {
          set via [$sbox getBlockVia]
        }
        occupy_via $via $sbox
      } else {
        occupy [$sbox getTechLayer] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]
      }
    }
  }
}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  occupy [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      occupy [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }
}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    foreach layer $band_layers {
      occupy $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }
}

# The free parts of [lo, hi] once every occupied interval is taken out.
proc cut_intervals { lo hi taken } {
  set free [list [list $lo $hi]]
  foreach span [lsort -integer -index 0 $taken] {
    lassign $span a b
    set next {}
    foreach interval $free {
      lassign $interval c d
      if { $b <= $c || $a >= $d } {
        lappend next $interval
        continue
      }
      if { $a > $c } {
        lappend next [list $c $a]
      }
      if { $b < $d } {
        lappend next [list $b $d]
      }
    }
    set free $next
  }
  return $free
}

set bands {}
foreach clock_shape $clock_shapes {
  lassign $clock_shape layer x0 y0 x1 y1 clock_net
  set horizontal [expr { [$layer getDirection] == "HORIZONTAL" }]
  set long [expr { $horizontal ? $x1 - $x0 : $y1 - $y0 }]
  set wide [expr { $horizontal ? $y1 - $y0 : $x1 - $x0 }]
  if { $long < 4 * $wide || $x1 < $rx0 || $x0 > $rx1 || $y1 < $ry0 || $y0 > $ry1 } {
    continue
  }
  set spacing [$layer getSpacing]
  set width [$layer getWidth]
  foreach side {-1 1} {
    # The band stops IRQ_CLOCK_BAND_END_UM short of the wire's own ends, whose line-end
    # keep-outs reach sideways.
    if { $horizontal } {
      set near [expr { $side > 0 ? $y1 + $spacing : $y0 - $spacing - $width }]
      set band [list [expr { $x0 + $band_end }] $near [expr { $x1 - $band_end }] [expr { $near + $width }]]
    } else {
      set near [expr { $side > 0 ? $x1 + $spacing : $x0 - $spacing - $width }]
      set band [list $near [expr { $y0 + $band_end }] [expr { $near + $width }] [expr { $y1 - $band_end }]]
    }
    lassign $band bx0 by0 bx1 by1
    set taken {}
    set reach [expr { max($band_end, 2 * $spacing + $width) }]
    for { set i [expr { ($bx0 - $reach) / $band_bin }] } { $i <= ($bx1 + $reach) / $band_bin } { incr i } {
      for { set j [expr { ($by0 - $reach) / $band_bin }] } { $j <= ($by1 + $reach) / $band_bin } { incr j } {
        if { ![dict exists $occupied "[$layer getName],$i,$j"] } {
          continue
        }
        foreach rect [dict get $occupied "[$layer getName],$i,$j"] {
          lassign $rect ox0 oy0 ox1 oy1 owner
          # The clock net's other shapes keep a spacing from the band across it; any other
          # shape keeps the next track free as well. Both keep a line end's keep-out along it.
          if { $owner == $clock_net } {
            if { $ox0 == $x0 && $oy0 == $y0 && $ox1 == $x1 && $oy1 == $y1 } {
              continue
            }
            set across $spacing
            set along $band_end
          } else {
            set across [expr { 2 * $spacing + $width }]
            set along $band_end
          }
          if { $horizontal } {
            set hit [expr { $ox0 - $along < $bx1 && $ox1 + $along > $bx0 && $oy0 - $across < $by1 && $oy1 + $across > $by0 }]
          } else {
            set hit [expr { $ox0 - $across < $bx1 && $ox1 + $across > $bx0 && $oy0 - $along < $by1 && $oy1 + $along > $by0 }]
          }
          if { $hit } {
            if { $horizontal } {
              lappend taken [list [expr { $ox0 - $along }] [expr { $ox1 + $along }]]
            } else {
              lappend taken [list [expr { $oy0 - $along }] [expr { $oy1 + $along }]]
            }
          }
        }
      }
    }
    if { ($horizontal ? $bx1 - $bx0 : $by1 - $by0) < $band_end } {
      continue
    }
    foreach interval [cut_intervals [expr { $horizontal ? $bx0 : $by0 }] [expr { $horizontal ? $bx1 : $by1 }] $taken] {
      lassign $interval a b
      if { $b - $a < $band_end } {
        continue
      }
      if { $horizontal } {
        lappend bands [odb::dbObstruction_create $block $layer $a $by0 $b $by1]
      } else {
        lappend bands [odb::dbObstruction_create $block $layer $bx0 $a $bx1 $b]
      }
    }
  }
}
set band_length 0
foreach obstruction $bands {
  set box [$obstruction getBBox]
  set band_length [expr { $band_length + max([$box getDX], [$box getDY]) }]
}
utl::info FLW 1136 [format "ECO: %d keep-out bands (%.1f um) beside %d clock wires on %s for the route." \
  [llength $bands] [expr { $band_length / double($dbu) }] [llength $clock_shapes] $::env(IRQ_CLOCK_BAND_LAYERS)]

proc hold_shapes { net wire } {
  set swire [odb::dbSWire_create $net ROUTED]
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  while { [$paths getNextPath $path] } {
    while { [$paths getNextShape $path_shape] } {
      set shape [$path_shape cget -shape]
      if { [$shape isVia] } {
        set point [$path_shape cget -point]
        set via [$shape getTechVia]
        if { $via == "NULL" } {
          set via [$shape getVia]
        }
        odb::dbSBox_create $swire $via [$point getX] [$point getY] NONE
      } else {
        set box [$shape getBox]
        odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
      }
    }
  }
}

set held [dict create]
set dont_touch_insts {}
foreach inst [$block getInsts] {
  if { [$inst isDoNotTouch] } {
    $inst setDoNotTouch 0
    lappend dont_touch_insts $inst
  }
}
foreach net [$block getNets] {
  if { $net in $changed || [$net isSpecial] || [$net getSigType] in {POWER GROUND} } {
    continue
  }
  set wire [$net getWire]
  if { $wire == "NULL" || [$net getNonDefaultRule] == "NULL" } {
    continue
  }
  hold_shapes $net $wire
  # The router checks every net's guides against its pins, so a held net keeps them aside.
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
      [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
    odb::dbGuide_destroy $guide
  }
  # Its instance pins leave it for the route too: the router crashed writing access points
  # back to the pins of special nets (setAccessPoint in updateDbAccessPoints). Ports stay, since
  # the router crashed reading a port without a net.
  set iterms [$net getITerms]
  set dont_touch [$net isDoNotTouch]
  $net setDoNotTouch 0
  foreach iterm $iterms {
    $iterm disconnect
  }
  $wire detach
  $net setSpecial
  dict set held $net [list $wire $guides $iterms $dont_touch]
}
utl::info FLW 1124 "ECO: [dict size $held] wires held as obstacles."

set route_args {}
if { [info exists ::env(OR_SEED)] } {
  lappend route_args -or_seed $::env(OR_SEED)
}
detailed_route -output_drc $::env(REPORTS_DIR)/irq_eco_route_drc.rpt -verbose 1 {*}$route_args

# A held net that the router's markers still name goes back to its own wire and is routed
# again inside its old guides, with the others still held; two more rounds at most.
proc restore_held { net } {
  lassign [dict get $::held $net] wire guides iterms dont_touch
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  $net clearSpecial
  foreach iterm $iterms {
    $iterm connect $net
  }
  $net setDoNotTouch $dont_touch
  $wire attach $net
  foreach guide $guides {
    lassign $guide layer via_layer x0 y0 x1 y1 congested jumper to_term
    set restored [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
    $restored setIsJumper $jumper
    $restored setIsConnectedToTerm $to_term
  }
  dict unset ::held $net
}

for { set round 1 } { $round <= 2 } { incr round } {
  set report_file $::env(REPORTS_DIR)/irq_eco_route_drc.rpt
  set marked {}
  set file [open $report_file]
  foreach {match name} [regexp -all -inline {net:(\S+)} [read $file]] {
    set net [$block findNet $name]
    if { $net != "NULL" && [dict exists $held $net] && $net ni $marked } {
      lappend marked $net
    }
  }
  close $file
  if { [llength $marked] == 0 } {
    break
  }
  foreach net $marked {
    restore_held $net
    odb::dbWire_destroy [$net getWire]
    lappend changed $net
  }
  utl::info FLW 1127 "ECO: route round [expr { $round + 1 }] with [llength $marked] more nets: [lmap net $marked { $net getName }]."
  detailed_route -output_drc $report_file -verbose 1 {*}$route_args
}

foreach net [dict keys $held] {
  restore_held $net
}
foreach inst $dont_touch_insts {
  $inst setDoNotTouch 1
}
foreach obstruction $bands {
  odb::dbObstruction_destroy $obstruction
}
set rerouted_clocks {}
dict for {net signature} $clock_wires {
  if { [$net getWire] == "NULL" || [wire_signature [$net getWire]] ne $signature } {
    lappend rerouted_clocks [$net getName]
  }
}
utl::info FLW 1137 "ECO: [llength $rerouted_clocks] clock nets of the base routed again: $rerouted_clocks"
foreach net $changed {
  if { [$net getWire] == "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
    utl::error FLW 1117 "ECO: [$net getName] has no wire after the route."
  }
}
orfs_write_db $::env(RESULTS_DIR)/5_eco_routed.odb
