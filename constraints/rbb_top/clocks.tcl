# CORE CLOCK
create_clock -name clk -period $clk_period [get_ports clk]

# APB CLOCK
# In shift mode the APB registers run on clk through rbb_clock_mux, so pclk exists only in the functional mode.
if {$mode eq "func"} {
  create_clock -name pclk -period 10000 [get_ports pclk]
}

# UNCERTAINTY
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# After the tree the clocks are propagated, and the port budgets follow their measured latency.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
