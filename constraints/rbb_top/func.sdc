set clk_period 1000
set mode func

# The flow reads a copy of this file from its results folder, so the parts are found beside the original.
set constraints [file dirname [info script]]
if {![file exists [file join $constraints clocks.tcl]]} { set constraints [file dirname $::env(SDC_FILE)] }

# MODE
# Functional mode: scan shift is off, and rbb_clock_mux gives the APB registers pclk.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join $constraints clocks.tcl]
source [file join $constraints environment.tcl]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set clk_edge [at_mean_arrival clk]
set pclk_edge [at_mean_arrival pclk]
source [file join $constraints io_voxel.tcl]
source [file join $constraints io_rulebook.tcl]
source [file join $constraints io_feature.tcl]
source [file join $constraints io_apb.tcl]
source [file join $constraints io_scan.tcl]

# CLOCK CROSSINGS AND RESETS
source [file join $constraints crossings.tcl]
