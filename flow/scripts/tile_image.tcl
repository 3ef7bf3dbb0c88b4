read_db $::env(IMAGE_ODB)

# the M5 straps would cover the cells and wires beneath them
save_image -width 900 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(IMAGE_PNG)
