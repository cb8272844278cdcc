# BUMP GRID
# Flow hooks are sourced inside a procedure, so the plan's values are global.
# VDD and VSS bumps alternate like a checkerboard. The columns stand 40 um apart, symmetric
# about the die's vertical centre line, so that both columns of partitions see the same
# pattern mirrored. The rows stand half a partition row apart (47.4 um): one over the middle
# of each row of partitions, where the solver draws a partition's current from its M5 strap
# pins, and one over each channel between rows. Each bump is centred on the nearest M9 strap
# of its own rail, and a row that would put its pad past the die edge moves inside it. Sizes
# in um.
set ::bump_pitch_x 40.0
set ::bump_rows_per_partition_row 2
set ::bump_pad 26.0

# TOP M8 STRAPS
# One pattern of horizontal M8 straps covers the whole core, partitions, spine and channels
# alike, VSS and VDD alternating. The deck wants 1.0 um between long M8 edges, whatever their
# width. Sizes in um.
set ::strap_width 0.634
set ::strap_spacing 1.0
set ::strap_pitch 3.269

# The solver, here and at sign-off, draws a partition's current at the middle of each of its
# M5 strap pins, and every um of those 0.12 um pins between the middle and a via stack reads
# about 8 mV. The middle therefore lies in the 1.0 um gap between a VSS strap below and a VDD
# strap above. A ninth row of cuts would make a stack's M6 taller than the deck's 0.64 um, so
# a strap is as wide as eight rows. The pitch is a 29th of the partition rows' pitch (94.8 um),
# which puts every row of partitions in the same place in the pattern.
set ::partition_stack_rows 8

# The straps of one net over a partition of the given height, each as {bottom top}. The
# arguments are the M5 strap pins' low and high ends, from the partition's south edge.
proc partition_straps { name low high height } {
  set half [expr { $::strap_width / 2.0 }]
  set sign [expr { $name == "VDD" ? 1 : -1 }]
  set centre [expr { ($low + $high) / 2.0 + $sign * ($::strap_spacing / 2.0 + $half) }]
  while { $centre - $::strap_pitch >= $half } {
    set centre [expr { $centre - $::strap_pitch }]
  }
  set straps {}
  for {} { $centre + $half <= $height } { set centre [expr { $centre + $::strap_pitch }] } {
    lappend straps [list [expr { $centre - $half }] [expr { $centre + $half }]]
  }
  return $straps
}
