# DRAIN TO THE MERGE
set drain_outputs [get_ports {dr_valid dr_data[*] dr_lanes[*] dr_offset[*] dr_last}]
set_output_delay {*}$clk_edge -max $spine_output $drain_outputs
set_output_delay {*}$clk_edge -min 0 $drain_outputs
set_input_delay {*}$clk_edge -max $spine_input [get_ports dr_ready]
set_input_delay {*}$clk_edge -min 0 [get_ports dr_ready]
