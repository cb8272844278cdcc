# SUPPLIES
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The M5 straps are the partition's supply pins. The top reaches them with via stacks.
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $::env(SLICE_STRAP_WIDTH) \
  -spacing $::env(SLICE_STRAP_SPACING) -pitch $::env(SLICE_STRAP_PITCH) \
  -offset $::env(SLICE_STRAP_OFFSET)
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# SRAM GRID
# The SRAMs' supply pins run across them on M4, under the core grid's M5 straps.
define_pdn_grid -name sram -voltage_domains CORE -macro -default -halo {0 0 0 0}
add_pdn_connect -grid sram -layers {M4 M5}
