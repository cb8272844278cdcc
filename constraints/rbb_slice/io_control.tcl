# RESET AND SEQUENCER
set control_inputs [get_ports {rst_n seq_clear seq_ingest_end seq_query_start}]
set_input_delay {*}$clk_edge -max $spine_input $control_inputs
set_input_delay {*}$clk_edge -min 0 $control_inputs

# STATUS
set status_outputs [get_ports {st_clear_done st_insert_done st_probe_done st_count[*] st_dup st_drop}]
set_output_delay {*}$clk_edge -max $spine_output $status_outputs
set_output_delay {*}$clk_edge -min 0 $status_outputs
