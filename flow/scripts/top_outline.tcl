# DIE OUTLINE
# Two columns of four partitions around the spine, channels between the rows and an edge
# strip on every side. The die corners sit on the site grid and on the M4 and M5 tracks.
set block [ord::get_db_block]
set partition [[ord::get_db] findMaster rbb_slice]
if { $partition == "NULL" } {
  utl::error FLW 800 "The rbb_slice abstract is not loaded."
}
set dbu [$block getDbUnitsPerMicron]
set partition_width [expr { [$partition getWidth] / double($dbu) }]
set partition_height [expr { [$partition getHeight] / double($dbu) }]

set width [expr { 2 * $::env(TOP_STRIP_WIDTH) + 2 * $partition_width + $::env(TOP_SPINE_WIDTH) }]
set height [expr { 2 * $::env(TOP_STRIP_WIDTH) + 4 * $partition_height \
  + 3 * $::env(TOP_CHANNEL_WIDTH) }]
set width [expr { ceil($width / 0.432 - 1e-6) * 0.432 }]
set height [expr { ceil($height / 2.16 - 1e-6) * 2.16 }]

# Rows stop short of the die edge, because pdngen drops the vias of a followpin that lies
# on the core boundary.
set margin 1.08
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $width $height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr { $width - $margin }] [expr { $height - $margin }]]
utl::info FLW 804 [format "Partition %.3f x %.3f um, die %.3f x %.3f um." \
  $partition_width $partition_height $width $height]
