# RULEBOOK STREAM
set rulebook_outputs [get_ports {rb_valid rb_data[*]}]
set_output_delay {*}$clk_edge -max 450 $rulebook_outputs
set_output_delay {*}$clk_edge -min 0 $rulebook_outputs
set_input_delay {*}$clk_edge -max 450 [get_ports rb_ready]
set_input_delay {*}$clk_edge -min 0 [get_ports rb_ready]
