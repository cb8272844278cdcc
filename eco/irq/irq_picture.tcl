read_db $::env(PICTURE_ODB)

# The APB corner of the west edge with the ECO's cells highlighted; wires would hide them.
foreach pattern {u_apb_regs/irq* u_apb_regs/snap_prev* u_apb_regs/snap_compare* u_apb_regs/snap_discard* irq_output_buffer} {
  select -type Inst -name $pattern -highlight 0
}
save_image -resolution 0.04 -area {0 150 125 215} \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Clock false} \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Pins false} \
  -display_option {{Misc/Scale bar} true} \
  $::env(PICTURE_FILE)
