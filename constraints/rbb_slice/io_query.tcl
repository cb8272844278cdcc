# QUERIES TO THE CROSSBAR
set query_outputs [get_ports {qo_valid qo_marker qo_dest[*] qo_data[*]}]
set_output_delay {*}$clk_edge -max $spine_output $query_outputs
set_output_delay {*}$clk_edge -min 0 $query_outputs
set_input_delay {*}$clk_edge -max $spine_input [get_ports {qo_credit[*]}]
set_input_delay {*}$clk_edge -min 0 [get_ports {qo_credit[*]}]

# QUERIES FROM THE CROSSBAR
set query_inputs [get_ports {qi_valid qi_marker qi_data[*]}]
set_input_delay {*}$clk_edge -max $spine_input $query_inputs
set_input_delay {*}$clk_edge -min 0 $query_inputs
set_output_delay {*}$clk_edge -max $spine_output [get_ports qi_credit]
set_output_delay {*}$clk_edge -min 0 [get_ports qi_credit]
