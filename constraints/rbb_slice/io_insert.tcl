# INSERT BUS
set insert_inputs [get_ports {ins_valid ins_coord[*] ins_index[*] ins_window[*]}]
set_input_delay {*}$clk_edge -max $spine_input $insert_inputs
set_input_delay {*}$clk_edge -min 0 $insert_inputs

# INSERT CREDIT
set_output_delay {*}$clk_edge -max $spine_output [get_ports ins_credit]
set_output_delay {*}$clk_edge -min 0 [get_ports ins_credit]
