# HOLD REPAIR AT THE TOP, BY PATH CLASS
# Used after the tree (flow/scripts/top_repair_cts.tcl) and at global route
# (flow/scripts/top_route_repair.tcl), so that both stages repair the same paths to the same
# margins.
#
# 1. Functional paths, with the flow's margin (HOLD_SLACK_MARGIN), the scan inputs left out.
# 2. Shift paths between neighbouring flops (the SI pins), with scan_en released, to
#    TOP_SCAN_HOLD_MARGIN ps past zero (2 ps; 4 ps in the routed ECO). They stay inside the spine, where flat timing reads as the top does. The flow's
#    8 ps on them asked for a buffer on nearly every one of the spine's 15,500 scan inputs
#    (RSZ-0060 after the tree; 7,174 endpoints and one buffer an iteration at global route).
#    The paths from scan_en itself to the SE pins are left out, because scan_en is constant
#    in both modes.
# 3. The same with scan_mode at 1, where the clock mux puts the APB registers on clk. Their
#    shift-mode clock is matched to the spine's at SS through delay cells, which gain more
#    from SS to FF than the trunk's wires do, so at FF they launch about 40 ps early into the
#    core's synchronisers (-48.7 ps at the tree). Those paths are asynchronous crossings into
#    synchronisers in the functional mode, so the delay added here costs that mode nothing.
#    scan_en is released rather than held at 1, because OpenSTA passes no clock edge through
#    an ICG whose SE is held at 1 and would leave the gated registers out.
# 4. With scan_mode still at 1, the paths from input ports alone (every path launched by a
#    register, latch or partition made false), to TOP_SHIFT_PORT_HOLD_MARGIN ps. The flow
#    SDC gives the resets and the APB ports the shift mode's minimum input delay on clk
#    (constraints/rbb_top/flow.sdc), which the functional constraints leave out. The top of
#    the make signoff run at 74c489b missed shift hold by 30.1 ps from presetn into the APB
#    reset synchroniser, 19.0 ps from rst_n into the core's and 7.0 ps from pwdata into the
#    APB registers; a first version of this class without those delays saw none of them
#    (32.2 ps at sign-off after the routed ECO of trial 5). In the functional mode those
#    ports are asynchronous resets or pclk-domain inputs with a 10 ns period, so the delay
#    costs nothing there.
#
# parasitics: the estimate_parasitics argument of the stage (-placement or -global_routing), or
# empty where extracted parasitics are loaded (the routed ECO), which are kept.
proc top_hold_estimate { parasitics } {
  if { $parasitics ne "" } {
    estimate_parasitics $parasitics
  }
}

proc top_repair_hold { parasitics } {
  set scan_inputs [get_pins -of_objects [all_registers -edge_triggered] -filter "name == SI"]
  set_false_path -hold -to $scan_inputs
  top_hold_estimate $parasitics
  repair_timing_helper -hold
  unset_path_exceptions -hold -to $scan_inputs

  unset_case_analysis [get_ports scan_en]
  set_false_path -from [get_ports scan_en]
  top_hold_estimate $parasitics
  repair_timing_helper -hold -hold_margin $::env(TOP_SCAN_HOLD_MARGIN)

  unset_case_analysis [get_ports scan_mode]
  set_case_analysis 1 [get_ports scan_mode]
  top_hold_estimate $parasitics
  repair_timing_helper -hold -hold_margin $::env(TOP_SCAN_HOLD_MARGIN)

  set launches [concat [all_registers -clock_pins] [get_pins -of_objects [get_cells u_slice*] -filter "name == clk"]]
  set_false_path -hold -from $launches
  top_hold_estimate $parasitics
  repair_timing_helper -hold -hold_margin $::env(TOP_SHIFT_PORT_HOLD_MARGIN)
  unset_path_exceptions -hold -from $launches

  unset_case_analysis [get_ports scan_mode]
  set_case_analysis 0 [get_ports scan_mode]

  unset_path_exceptions -from [get_ports scan_en]
  set_case_analysis 0 [get_ports scan_en]
  top_hold_estimate $parasitics
}
