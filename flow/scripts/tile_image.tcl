read_db $::env(IMAGE_ODB)

# the M5 straps would cover the cells and wires beneath them
save_image -resolution 0.05 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(IMAGE_PNG)
