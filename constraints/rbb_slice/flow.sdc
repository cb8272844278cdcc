set clk_period 1000

# The flow reads a copy of this file from its results folder, so the parts are found beside the original.
set constraints [file dirname [info script]]
if {![file exists [file join $constraints clocks.tcl]]} { set constraints [file dirname $::env(SDC_FILE)] }

# MODE
# The flow times both modes at once at the functional clock. scan_en and scan_mode are left free, so that the
# shift paths into every SI pin get hold repair. Sign-off holds them by case analysis in func.sdc and shift.sdc.
source [file join $constraints clocks.tcl]
source [file join $constraints environment.tcl]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set clk_edge [at_mean_arrival clk]
source [file join $constraints budgets.tcl]
source [file join $constraints io_control.tcl]
source [file join $constraints io_insert.tcl]
source [file join $constraints io_query.tcl]
source [file join $constraints io_drain.tcl]
source [file join $constraints io_feature.tcl]
source [file join $constraints io_scan.tcl]
