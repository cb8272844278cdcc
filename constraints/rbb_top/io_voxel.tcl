# VOXEL STREAM
set voxel_inputs [get_ports {vox_valid vox_data[*]}]
set_input_delay {*}$clk_edge -max 400 $voxel_inputs
set_input_delay {*}$clk_edge -min 0 $voxel_inputs
set_output_delay {*}$clk_edge -max 400 [get_ports vox_ready]
set_output_delay {*}$clk_edge -min 0 [get_ports vox_ready]
