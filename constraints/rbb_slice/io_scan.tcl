# SCAN
set_input_delay {*}$clk_edge -max $spine_input [get_ports {scan_en scan_mode}]
set_input_delay {*}$clk_edge -min 0 [get_ports {scan_en scan_mode}]
set_input_delay {*}$clk_edge -max $scan_input [get_ports {scan_in[*]}]
set_input_delay {*}$clk_edge -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$clk_edge -max $spine_output [get_ports {scan_out[*]}]
set_output_delay {*}$clk_edge -min 0 [get_ports {scan_out[*]}]
