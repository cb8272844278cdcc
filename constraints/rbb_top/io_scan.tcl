# SCAN
# The chains only shift in shift mode. Here they keep nearly the whole cycle, because a slice's
# chain pins are up to 350 um from the west edge.
set scan_inputs [get_ports {scan_en scan_mode scan_in[*]}]
set_input_delay {*}$clk_edge -max 50 $scan_inputs
set_input_delay {*}$clk_edge -min 0 $scan_inputs
set_output_delay {*}$clk_edge -max 100 [get_ports {scan_out[*]}]
set_output_delay {*}$clk_edge -min 0 [get_ports {scan_out[*]}]
