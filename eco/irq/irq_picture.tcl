read_db $::env(PICTURE_ODB)

# The middle channel across the die with the ECO's cells highlighted: the interrupt's in the APB
# corner of the west edge, the handshake gates and the reset branch to the east edge. Wires would
# hide them.
foreach pattern {u_apb_regs/irq* u_apb_regs/snap_prev* u_apb_regs/snap_compare* u_apb_regs/snap_discard* irq_output_buffer} {
  select -type Inst -name $pattern -highlight 0
}
select -type Inst -name handshake_* -highlight 1
save_image -resolution 0.08 -area {0 140 394 220} \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Clock false} \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Pins false} \
  -display_option {{Misc/Scale bar} true} \
  $::env(PICTURE_FILE)
exit
