read_db $::env(PICTURE_ODB)

# Cells and partitions only: supply nets and the feature-bus pin rows would hide them.
# At 0.125 um a pixel every cell row is drawn; the picture is scaled down afterwards.
save_image -resolution 0.125 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Pins false} \
  -display_option {Misc/Instances/Blockages true} \
  -display_option {{Misc/Scale bar} true} \
  $::env(PICTURE_FILE)
