# CLOCK WIRES
# The trunk and every net of the tree that drives only buffers are routed on M6 and M7
# (MIN_CLK_ROUTING_LAYER), which have about a fifth of the platform's estimated resistance.
set_wire_rc -clock -layer M6

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# PARTITIONS
set partitions {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "rbb_slice" && [regexp {u_slice(\d+)$} [$inst getName] -> slice] } {
    dict set partitions $slice $inst
  }
}
if { [dict size $partitions] != 8 } {
  utl::error FLW 820 "Expected 8 rbb_slice partitions, found [dict size $partitions]."
}
set west_edge 0
set east_edge [[$block getDieArea] xMax]
dict for {slice inst} $partitions {
  set box [$inst getBBox]
  if { $slice < 4 } {
    set west_edge [expr { max($west_edge, [$box xMax]) }]
  } else {
    set east_edge [expr { min($east_edge, [$box xMin]) }]
  }
}
proc partition_box { partitions slice } {
  return [[dict get $partitions $slice] getBBox]
}

# A buffer of the trunk, on the row and site nearest to (x, y) and fixed there, so that
# legalisation moves the other cells instead. The rows beside a partition start a little
# inside its halo, so a spot up to 1 um off a row's end is moved onto it. Without that the
# taps at the partitions' mid-height found no row and went to the channels and die-edge
# strips, up to 91 um from their pins.
proc trunk_buffer { name master_name x y input_net output_net } {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set width [$master getWidth]
  set reach [$block getDbUnitsPerMicron]
  set best ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    if { $x < [$box xMin] - $reach || $x + $width > [$box xMax] + $reach } {
      continue
    }
    set distance [expr { abs([$box yMin] - ($y - [$master getHeight] / 2)) }]
    if { $best == "" || $distance < $best_distance } {
      set best $row
      set best_distance $distance
    }
  }
  if { $best == "" } {
    utl::error FLW 821 "No row for $name at ([expr { $x / 1000.0 }], [expr { $y / 1000.0 }])."
  }
  set site [[$best getSite] getWidth]
  lassign [$best getOrigin] row_x row_y
  set box [$best getBBox]
  set x [expr { min(max($x, [$box xMin]), [$box xMax] - $width) }]
  set x [expr { $row_x + int(double($x - $row_x) / $site) * $site }]

  # Step along the row past any tap or end cap that the spot would overlap: east, or west
  # where east runs off the row's end.
  set start $x
  foreach step {east west} {
    set x $start
    set moved 1
    while { $moved } {
      set moved 0
      foreach fixed [dict get $::trunk_fixed_cells $row_y] {
        lassign $fixed left right
        if { $x < $right && $x + $width > $left } {
          if { $step == "east" } {
            set x [expr { $row_x + int(ceil(double($right - $row_x) / $site)) * $site }]
          } else {
            set x [expr { $row_x + int(floor(double($left - $width - $row_x) / $site)) * $site }]
          }
          set moved 1
        }
      }
    }
    if { $x >= [$box xMin] && $x + $width <= [$box xMax] } {
      break
    }
  }
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setOrient [$best getOrient]
  $buffer setLocation $x $row_y
  $buffer setPlacementStatus FIRM
  dict lappend ::trunk_fixed_cells $row_y [list $x [expr { $x + $width }]]
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] != "SIGNAL" } {
      continue
    }
    if { [$mterm getIoType] == "INPUT" } {
      if { $input_net != "NULL" } {
        [$buffer findITerm [$mterm getName]] connect $input_net
      }
    } else {
      [$buffer findITerm [$mterm getName]] connect $output_net
    }
  }
  return $buffer
}

# Fixed cells by row, which the trunk buffers must not overlap.
set ::trunk_fixed_cells [dict create]
foreach row [$block getRows] {
  dict set ::trunk_fixed_cells [lindex [$row getOrigin] 1] {}
}
foreach inst [$block getInsts] {
  if { [$inst isFixed] && [[$inst getMaster] getType] != "BLOCK" } {
    set box [$inst getBBox]
    dict lappend ::trunk_fixed_cells [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

proc clock_net { name } {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# SINKS
# Every load of clk now hangs below the trunk: the partitions' clock pins on their taps and
# the spine's own sinks on the spine taps beside them.
set port_net [[$block findBTerm clk] getNet]
set spine_sinks {}
foreach iterm [$port_net getITerms] {
  if { [[[$iterm getInst] getMaster] getName] ne "rbb_slice" } {
    lappend spine_sinks $iterm
  }
  $iterm disconnect
}

# TRUNK
# Root in the spine's centre, on the middle channel's line, where clk enters. From the root
# a vertical trunk reaches a branch point in the channel between rows 0 and 1 and one
# between rows 2 and 3. A branch drives one buffer at each spine edge, and each of these
# drives the taps of the two partitions above and below it, straight up and down to the
# clock pins at the partitions' mid-height. Every net of the trunk is a straight line or
# two, so every tap sees the same wire and the same four buffers. Each partition tap has a
# spine tap of the same kind one row nearer the branch, on the same side net, which clocks
# the spine's registers of its region.
set trunk_master $::env(TOP_TRUNK_BUFFER)
set tap_master $::env(TOP_TAP_BUFFER)
set spine_x [expr { ($west_edge + $east_edge) / 2 }]
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set root_y [expr { ([$port_box yMin] + [$port_box yMax]) / 2 }]
set halo [expr { round($::env(TOP_PARTITION_HALO) * $dbu) }]
set tap_width [[$db findMaster $tap_master] getWidth]
set row_height [[$db findMaster $tap_master] getHeight]
set edge_x [dict create west [expr { $west_edge + $halo }] east [expr { $east_edge - $halo - $tap_width }]]

# The feed from the west edge runs along the middle channel, with a repeater half-way, so
# neither half is longer than the resizer's longest clock wire.
set port_feed_net [clock_net clock_port]
set port_x [[$block getCoreArea] xMin]
trunk_buffer clock_port_buffer $trunk_master $port_x $root_y $port_net $port_feed_net
set feed_net [clock_net clock_feed]
trunk_buffer clock_feed_buffer $trunk_master [expr { ($port_x + $spine_x) / 2 }] $root_y $port_feed_net $feed_net

set root_net [clock_net clock_root]
trunk_buffer clock_root_buffer $trunk_master $spine_x $root_y $feed_net $root_net

set trunk_nets [list $port_feed_net $feed_net $root_net]
set spine_taps {}
foreach {branch upper lower} {north 0 1 south 2 3} {
  set branch_y [expr { ([[partition_box $partitions $upper] yMin] + [[partition_box $partitions $lower] yMax]) / 2 }]
  set branch_net [clock_net clock_branch_$branch]
  lappend trunk_nets $branch_net
  trunk_buffer clock_branch_buffer_$branch $trunk_master $spine_x $branch_y $root_net $branch_net
  foreach side {west east} {
    set side_net [clock_net clock_side_${branch}_$side]
    lappend trunk_nets $side_net
    trunk_buffer clock_side_buffer_${branch}_$side $trunk_master [dict get $edge_x $side] $branch_y \
      $branch_net $side_net
    foreach row [list $upper $lower] {
      set slice [expr { $side == "west" ? $row : $row + 4 }]
      set pin [[dict get $partitions $slice] findITerm clk]
      set pin_box [$pin getBBox]
      set tap_y [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2 }]
      set tap_net [clock_net clock_tap_$slice]
      lappend trunk_nets $tap_net
      trunk_buffer clock_tap_buffer_$slice $tap_master [dict get $edge_x $side] $tap_y $side_net $tap_net
      $pin connect $tap_net

      set toward_branch [expr { $branch_y > $tap_y ? $row_height : -$row_height }]
      set tap_y [expr { $tap_y + $toward_branch }]
      set spine_net [clock_net clock_spine_tap_$slice]
      set spine_buffer [trunk_buffer clock_spine_tap_buffer_$slice $tap_master [dict get $edge_x $side] \
        $tap_y $side_net $spine_net]
      lassign [[$spine_buffer findITerm Y] getAvgXY] found x y
      dict set spine_taps $slice [list $spine_net $x $y $side_net $toward_branch]
    }
  }
}

# TEST CLOCK INPUT
# The clock mux's test input takes clk to the APB registers in shift mode only. Left on a
# spine tap, it would make the tree builder balance the APB tree, reached through pclk in
# the functional mode, with the spine's, and everything would come late. It is held off
# here, the APB tree is built from pclk, and the test input joins the trunk after the trees
# are built, through delay cells that match the two in shift mode.
set pclk_net [[$block findBTerm pclk] getNet]
set test_clock_pins {}
foreach iterm $spine_sinks {
  foreach output [[$iterm getInst] getITerms] {
    if { ![$output isOutputSignal] || [$output getNet] == "NULL" } {
      continue
    }
    foreach load [[$output getNet] getITerms] {
      foreach input [[$load getInst] getITerms] {
        if { [$input getNet] == $pclk_net } {
          lappend test_clock_pins $iterm
        }
      }
    }
  }
}
if { [llength $test_clock_pins] != 1 } {
  utl::error FLW 823 "Expected one clk input of the clock mux, found [llength $test_clock_pins]."
}
set test_clock_pin [lindex $test_clock_pins 0]
set spine_sinks [lsearch -all -inline -not -exact $spine_sinks $test_clock_pin]
odb::dbStringProperty_create $block test_clock_pin \
  "[[$test_clock_pin getInst] getName]/[[$test_clock_pin getMTerm] getName]"

# CLOCK GATES
# Each clock gate stands at the centroid of its registers, so that its gated branch is
# short and the gate joins the spine tap of the region that its registers are in. Where the
# centroid falls on a partition, the gate takes the place of its register nearest to it.
proc gated_loads { gate } {
  set loads {}
  foreach output [$gate getITerms] {
    if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
      foreach load [[$output getNet] getITerms] {
        if { [$load isInputSignal] } {
          lappend loads $load
        }
      }
    }
  }
  return $loads
}

set gates {}
foreach iterm $spine_sinks {
  set gate [$iterm getInst]
  set loads [gated_loads $gate]
  if { ![string match ICG* [[$gate getMaster] getName]] || [llength $loads] == 0 } {
    continue
  }
  lappend gates $gate
  set sum_x 0
  set sum_y 0
  foreach load $loads {
    lassign [$load getAvgXY] found x y
    set sum_x [expr { $sum_x + $x }]
    set sum_y [expr { $sum_y + $y }]
  }
  set x [expr { round(double($sum_x) / [llength $loads]) }]
  set y [expr { round(double($sum_y) / [llength $loads]) }]
  dict for {slice inst} $partitions {
    set box [$inst getBBox]
    if { $x > [$box xMin] - $halo && $x < [$box xMax] + $halo && $y > [$box yMin] - $halo && $y < [$box yMax] + $halo } {
      set nearest ""
      foreach load $loads {
        lassign [$load getAvgXY] found load_x load_y
        set distance [expr { abs($load_x - $x) + abs($load_y - $y) }]
        if { $nearest == "" || $distance < $nearest } {
          set nearest $distance
          lassign [[$load getInst] getLocation] near_x near_y
        }
      }
      set x $near_x
      set y $near_y
      break
    }
  }
  set master [$gate getMaster]
  $gate setLocation [expr { $x - [$master getWidth] / 2 }] [expr { $y - [$master getHeight] / 2 }]
}

# REGIONS
# Each spine sink joins the spine tap nearest to it. The sinks of a region that stand in
# the channels more than half a spine width beyond the spine's edge (ingest, merge and the
# APB side of the core, up to 170 um out) hang on a channel tap of their own, one more row
# nearer the branch on the same side net. On the spine tap's net they stretched the
# region's tree across the channel, and the sinks next to the tap came 50 ps after those
# at the far end. Driven from the spine tap's tree instead, they came about 120 ps after
# the rest of the region.
set channel_reach [expr { ($east_edge - $west_edge) / 2 }]
set region_sinks {}
foreach iterm $spine_sinks {
  lassign [$iterm getAvgXY] found x y
  set best ""
  dict for {slice tap} $spine_taps {
    lassign $tap net tap_x tap_y
    set distance [expr { abs($tap_x - $x) + abs($tap_y - $y) }]
    if { $best == "" || $distance < $best_distance } {
      set best $slice
      set best_distance $distance
    }
  }
  set part [expr { $x < $west_edge - $channel_reach || $x > $east_edge + $channel_reach ? "channel" : "spine" }]
  dict lappend region_sinks $best $part $iterm
}

# One channel tap a side. The channel sinks of a side stand in the middle channel between the
# north and south branches, and the nearest tap split them between two regions at the
# channel's middle line, so that registers of one unit (the ingest buffer) sat on two
# channel trees matched to each other only at SS. At FF their delay cells came 60 ps apart,
# and the routed top missed functional hold by 7.9 ps between them (make signoff run at
# 74c489b). Every channel sink of a side now joins the region that holds most of them.
foreach side {west east} {
  set side_slices [expr { $side == "west" ? {0 1 2 3} : {4 5 6 7} }]
  set counts {}
  foreach slice $side_slices {
    set count 0
    if { [dict exists $region_sinks $slice] } {
      foreach {part iterm} [dict get $region_sinks $slice] {
        if { $part == "channel" } {
          incr count
        }
      }
    }
    lappend counts [list $slice $count]
  }
  set home [lindex [lsort -integer -index 1 -decreasing $counts] 0 0]
  foreach slice $side_slices {
    if { $slice == $home || ![dict exists $region_sinks $slice] } {
      continue
    }
    set kept {}
    foreach {part iterm} [dict get $region_sinks $slice] {
      if { $part == "channel" } {
        dict lappend region_sinks $home channel $iterm
      } else {
        lappend kept $part $iterm
      }
    }
    dict set region_sinks $slice $kept
  }
}

# One region a unit across the middle channel. The nearest tap also split the spine's sinks
# at the middle channel's line, where the north and south halves of the trunk share only
# clock_root: u_offset_seq (219 registers north, 164 south on the release placement),
# u_ingest, u_apb_regs and u_merge hung on both halves, with bits of one counter 1.4 um
# apart on two trees (design review C5), and the routed top of the make signoff run at
# 74c489b missed functional hold by 6.6 ps at FF between two such bits. Each unit's spine
# sinks in the four regions beside the middle channel (1, 2, 5 and 6) hang on the one of them
# that holds most; its few sinks further out keep their nearest tap. A unit with sinks in all
# eight regions (the crossbar, whose slots stand beside their partitions) keeps the nearest
# tap throughout.
set middle_regions {1 2 5 6}
set units {}
dict for {slice sinks} $region_sinks {
  foreach {part iterm} $sinks {
    if { $part == "spine" } {
      set unit [lindex [split [[$iterm getInst] getName] /] 0]
      dict lappend units $unit $slice $iterm
    }
  }
}
set moved_units {}
dict for {unit sinks} $units {
  set counts {}
  set middle_counts {}
  foreach {slice iterm} $sinks {
    dict incr counts $slice
    if { $slice in $middle_regions } {
      dict incr middle_counts $slice
    }
  }
  if { [dict size $counts] == 8 || [dict size $middle_counts] < 2 } {
    continue
  }
  set home [lindex [lsort -integer -index 1 -decreasing [lmap {slice count} $middle_counts { list $slice $count }]] 0 0]
  # A sink further than TOP_UNIT_REACH_UM from the home region's spine tap keeps its own: in
  # the run at 8affc09 u_offset_seq's sinks up to 135 um north of region 2's tap stretched one
  # of its leaf nets over 88 um, and five clock pins read 94 ps of slew at TT (limit 60).
  lassign [lrange [dict get $spine_taps $home] 1 2] home_x home_y
  set reach [expr { $::env(TOP_UNIT_REACH_UM) * $dbu }]
  set moving {}
  foreach {slice iterm} $sinks {
    lassign [$iterm getAvgXY] found x y
    if { $slice != $home && $slice in $middle_regions && abs($x - $home_x) + abs($y - $home_y) <= $reach } {
      dict set moving [$iterm getId] 1
    }
  }
  foreach slice [dict keys $middle_counts] {
    if { $slice == $home } {
      continue
    }
    set kept {}
    foreach {part iterm} [dict get $region_sinks $slice] {
      if { $part == "spine" && [dict exists $moving [$iterm getId]] } {
        dict lappend region_sinks $home spine $iterm
      } else {
        lappend kept $part $iterm
      }
    }
    dict set region_sinks $slice $kept
  }
  lappend moved_units "$unit to $home ([join [lmap {slice count} $middle_counts { format %s:%s $slice $count }] ,], [dict size $moving] moved)"
}
utl::info FLW 825 "Units hung on one middle region: [expr { [llength $moved_units] ? [join $moved_units {; }] : {none} }]."

set channel_nets {}
dict for {slice tap} $spine_taps {
  lassign $tap tap_net tap_x tap_y side_net toward_branch
  set counts {spine 0 channel 0 registers 0 gated 0}
  foreach {part iterm} [dict get $region_sinks $slice] {
    dict incr counts $part
    if { [string match ICG* [[[$iterm getInst] getMaster] getName]] } {
      dict incr counts gated [llength [gated_loads [$iterm getInst]]]
    } else {
      dict incr counts registers
    }
  }

  set sink_nets [dict create spine $tap_net]
  if { [dict get $counts channel] > 0 } {
    set channel_net [clock_net clock_spine_channel_$slice]
    set side [expr { $slice < 4 ? "west" : "east" }]
    trunk_buffer clock_spine_channel_buffer_$slice $tap_master [dict get $edge_x $side] \
      [expr { $tap_y + $toward_branch }] $side_net $channel_net
    dict set sink_nets channel $channel_net
    lappend channel_nets $channel_net
  }
  foreach {part iterm} [dict get $region_sinks $slice] {
    $iterm connect [dict get $sink_nets $part]
  }
  utl::info FLW 822 [format "Spine tap %d at (%.3f, %.3f) um: %d sinks in the spine and %d in the channels, %d registers on the tap and %d behind clock gates." \
    $slice [expr { $tap_x / double($dbu) }] [expr { $tap_y / double($dbu) }] \
    [dict get $counts spine] [dict get $counts channel] [dict get $counts registers] [dict get $counts gated]]
}

# NON-DEFAULT RULE
# Wide wires at double spacing on M6 and M7 for the trunk's long wires. Double width broke
# the rule that a wire on M6 or M7 may not be an even multiple of the minimum width
# (M6.W.3, M7.W.3: 14 markers on the first routed top). The technology LEF allows only the
# widths of its width table on M6 and M7 (LEF58_WIDTHTABLE 0.032 0.16 0.288 0.416 0.544), so
# triple width (0.096 um) is no legal width either: the trunk takes 0.16 um, five times the
# minimum, the narrowest wide width of the table and an odd multiple.
create_ndr -name clock_trunk -width {M6:M7 0.16} -spacing {M6:M7 *2}
foreach net $trunk_nets {
  if { ![regexp {^clock_tap_} [$net getName]] } {
    assign_ndr -ndr clock_trunk -net [$net getName]
  }
}
global_connect

# TREE BUILDER NETS
# The tree builder grows a tree on each spine tap and channel tap and below each clock gate,
# and on the APB clock behind the clock mux, and nothing on the trunk. Listed nets are built one at a time,
# so no gated branch is balanced against its tap's other loads: that is done by measured
# delay stages after the trees (flow/scripts/top_repair_cts.tcl). dont_touch keeps the
# builder's long-wire repair off the trunk.
set tree_nets {}
dict for {slice tap} $spine_taps {
  lappend tree_nets [[lindex $tap 0] getName]
}
foreach net $channel_nets {
  lappend tree_nets [$net getName]
}
foreach gate $gates {
  lappend tree_nets [[[$gate findITerm GCLK] getNet] getName]
}
set apb_clock_net [[[[lindex [$pclk_net getITerms] 0] getInst] getFirstOutput] getNet]
lappend tree_nets [$apb_clock_net getName]
foreach load [$apb_clock_net getITerms] {
  if { [$load isInputSignal] && [string match ICG* [[[$load getInst] getMaster] getName]] } {
    lappend tree_nets [[[[$load getInst] findITerm GCLK] getNet] getName]
  }
}
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets [list [join $tree_nets]]"
utl::info FLW 824 "[llength $tree_nets] nets for the tree builder: 8 spine taps, [llength $channel_nets] channel nets, [llength $gates] gated nets of the spine and the APB clock."

foreach net $trunk_nets {
  set_dont_touch [get_nets [$net getName]]
}
