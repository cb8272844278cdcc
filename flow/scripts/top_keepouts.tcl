set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo $::env(TOP_PARTITION_HALO)

# PARTITION KEEP-OUTS

# No top cell stands over a partition, so repeaters for the long nets land in
# the spine, the channels and the edge strips. The macro placer counts these
# blockages as full, so they are added once the partitions are fixed.
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "rbb_slice" } {
    continue
  }
  set box [$inst getBBox]
  create_blockage -region [list \
    [expr {[$box xMin] / double($dbu) - $halo}] [expr {[$box yMin] / double($dbu) - $halo}] \
    [expr {[$box xMax] / double($dbu) + $halo}] [expr {[$box yMax] / double($dbu) + $halo}]]
}
