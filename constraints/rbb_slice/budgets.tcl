# SHARES OF THE CYCLE OUTSIDE THE SLICE
set spine_input [expr {0.45 * $clk_period}]
set spine_output [expr {0.55 * $clk_period}]
set feature_input [expr {0.60 * $clk_period}]
set feature_output [expr {0.60 * $clk_period}]

# The chain inputs come straight from the west edge of the block, up to 350 um away.
set scan_input [expr {0.55 * $clk_period}]

# HOLD
# The next slice's feed flop hangs off another tap, so ft_out must hold 60 ps past the mean clock arrival.
set feature_output_hold -60
