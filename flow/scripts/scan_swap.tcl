source $::env(FLOW_DIR)/scripts/scan_cells.tcl

# SCAN SWAP
# odb cannot swap masters whose pin lists differ, so every flop is rebuilt as its scan
# twin under the same name. SE joins scan_en. SI takes the flop's own QN until the chains
# are stitched, which keeps the new pins local and adds no cells.
set db [ord::get_db]
set block [ord::get_db_block]
set enable_port [$block findBTerm scan_en]
if { $enable_port == "NULL" } {
  utl::error FLW 930 "The block has no scan_en port."
}
set enable_net [$enable_port getNet]

set swapped 0
foreach inst [$block getInsts] {
  set twin [scan_twin [[$inst getMaster] getName]]
  if { $twin == "" } {
    continue
  }
  set name [$inst getName]
  set scan_flop [odb::dbInst_create $block [$db findMaster $twin] "${name}__scan"]
  foreach pin {D CLK QN} {
    [$scan_flop findITerm $pin] connect [[$inst findITerm $pin] getNet]
  }
  [$scan_flop findITerm SE] connect $enable_net
  [$scan_flop findITerm SI] connect [[$inst findITerm QN] getNet]
  odb::dbInst_destroy $inst
  $scan_flop rename $name
  incr swapped
}

set plain 0
foreach inst [$block getInsts] {
  if { [regexp {^DFF} [[$inst getMaster] getName]] } {
    incr plain
  }
}
utl::info FLW 931 "Swapped $swapped flops for scan flops, $plain flops left without scan."
if { $plain > 0 } {
  utl::error FLW 932 "$plain flops have no scan twin."
}
