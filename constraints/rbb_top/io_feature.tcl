# FEATURE BUS
set_input_delay {*}$clk_edge -max 500 [get_ports {ft_in[*]}]
set_input_delay {*}$clk_edge -min 0 [get_ports {ft_in[*]}]
set_output_delay {*}$clk_edge -max 500 [get_ports {ft_out[*]}]
set_output_delay {*}$clk_edge -min 0 [get_ports {ft_out[*]}]
