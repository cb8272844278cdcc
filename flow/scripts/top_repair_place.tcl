# SCAN ENABLE
# The functional SDC holds scan_en and scan_mode at 0, so the resizer saw no slew on them
# and left scan_en driving every scan flop directly. They are released while the
# design is repaired, so that both nets get their buffer trees.
unset_case_analysis [get_ports {scan_en scan_mode}]
estimate_parasitics -placement
repair_design_helper
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# SETUP REPAIR
# The stock placement stage repairs only slew and capacitance. Setup is repaired after
# the resizer, with 40 ps to spare because detailed placement took 65 ps back in the
# dense spine.
estimate_parasitics -placement
repair_timing_helper -setup -setup_margin 40

# SUPPLY
global_connect
