set clk_period 10000
set mode shift

# The flow reads a copy of this file from its results folder, so the parts are found beside the original.
set constraints [file dirname [info script]]
if {![file exists [file join $constraints clocks.tcl]]} { set constraints [file dirname $::env(SDC_FILE)] }

# MODE
# Shift mode: the chains shift, scan_mode puts the APB registers on clk through rbb_clock_mux and bypasses both reset synchronisers.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

source [file join $constraints clocks.tcl]
source [file join $constraints environment.tcl]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set clk_edge [at_mean_arrival clk]
source [file join $constraints io_shift.tcl]
