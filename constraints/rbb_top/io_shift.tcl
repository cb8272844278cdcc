# TESTER PORTS
# The tester drives and samples every data port on clk, resets and APB included, since scan_mode
# bypasses the reset synchronisers and clocks the APB registers from clk.
set shift_inputs [get_ports {rst_n presetn vox_valid vox_data[*] rb_ready ft_in[*] paddr[*] psel penable pwrite pwdata[*] scan_en scan_mode scan_in[*]}]
set_input_delay {*}$clk_edge -max 2000 $shift_inputs
set_input_delay {*}$clk_edge -min 0 $shift_inputs
set_output_delay {*}$clk_edge -max 2000 [all_outputs]
set_output_delay {*}$clk_edge -min 0 [all_outputs]
