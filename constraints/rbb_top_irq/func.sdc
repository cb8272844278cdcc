# Release 1.1 adds the interrupt output to release 1.0's functional constraints.
source [file join [file dirname [file normalize [info script]]] .. rbb_top func.sdc]

# INTERRUPT
set_output_delay {*}$pclk_edge -max 5000 [get_ports irq]
set_output_delay {*}$pclk_edge -min 0 [get_ports irq]
