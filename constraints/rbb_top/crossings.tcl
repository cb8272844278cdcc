# APB AND CORE CLOCKS
# clk and pclk are asynchronous. Control and status cross by request and acknowledge handshakes
# through rbb_sync, and the words they qualify stay still while the request is up. Each path between
# the clocks is bounded to one clk period, so a word settles before the synchronised request can use it.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# The synchronisers take any arrival time, so no hold relation exists between the two clocks.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# RESETS
# rst_n and presetn are asynchronous at the pins and reach only the first stage of their own
# rbb_reset_sync, so they are bounded to one clk period instead of timed against a clock.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]
