# Flow constraints of the top: the functional mode (func.sdc), and hold margins that only the
# flow's repair reads. Sign-off's modes are func.sdc and shift.sdc alone.

# The flow reads a copy of this file from its results folder, so the parts are found beside the original.
set flow_constraints [file dirname [info script]]
if {![file exists [file join $flow_constraints func.sdc]]} { set flow_constraints [file dirname $::env(SDC_FILE)] }
source [file join $flow_constraints func.sdc]

# HOLD AT THE PARTITIONS' OUTPUTS (flow only)
# The slice's Liberty view has one clock-to-output arc for each output, the late one, so the top
# reads each partition output as late as its slowest launch. On the first routed top, flat timing
# read -117 ps of hold at SS from a slice's query outputs into the crossbar where the top alone
# read -34 ps at worst. The slice flow writes how much earlier each output's earliest launch
# arrives than its latest (rbb_slice_hold.txt beside the views, by flow/scripts/slice_hold_table.tcl);
# every path out of a partition through that output is held to that much more than zero.
if {[info exists ::env(TOP_SLICE_VIEWS)] && [file exists [file join $::env(TOP_SLICE_VIEWS) rbb_slice_hold.txt]]} {
  set hold_table [open [file join $::env(TOP_SLICE_VIEWS) rbb_slice_hold.txt]]
  while {[gets $hold_table line] >= 0} {
    if {[regexp {^#} $line] || [string trim $line] eq ""} continue
    lassign $line port early_ps
    set partition_pins [get_pins -quiet "u_slice*/$port"]
    if {[llength $partition_pins] > 0 && $early_ps > 0} {
      # The top reads this output's late launch; its early launch comes early_ps sooner.
      set_min_delay $early_ps -through $partition_pins
    }
  }
  close $hold_table
} else {
  puts "flow.sdc: no rbb_slice_hold.txt in TOP_SLICE_VIEWS, so partition outputs get no hold margin"
}

# SHIFT-MODE PORT HOLD (flow only)
# In shift mode the tester drives the resets and the APB ports on clk with a minimum delay of 0
# (io_shift.tcl), and scan_mode bypasses the reset synchronisers and puts the APB registers on
# clk. The functional constraints cut the resets' hold and time the APB ports on pclk, so a
# repair under them never sees those paths: the routed top of the make signoff run at 74c489b
# missed shift hold by 30.1 ps from presetn. The flow therefore also holds these ports against
# clk at its mean arrival. With scan_mode at 0 the APB side is on pclk, whose paths from clk
# have no hold check, and the resets reach only their synchronisers' first stage, so the
# functional repair adds at most some delay on an asynchronous reset input.
set shift_hold_ports [get_ports {rst_n presetn paddr[*] psel penable pwrite pwdata[*]}]
unset_path_exceptions -hold -from [get_ports {rst_n presetn}]
set_input_delay {*}$clk_edge -min 0 -add_delay $shift_hold_ports

