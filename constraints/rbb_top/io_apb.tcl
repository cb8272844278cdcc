# APB
set apb_inputs [get_ports {paddr[*] psel penable pwrite pwdata[*]}]
set apb_outputs [get_ports {prdata[*] pready pslverr}]
set_input_delay {*}$pclk_edge -max 5000 $apb_inputs
set_input_delay {*}$pclk_edge -min 0 $apb_inputs
set_output_delay {*}$pclk_edge -max 5000 $apb_outputs
set_output_delay {*}$pclk_edge -min 0 $apb_outputs
