read_db $::env(IMAGE_ODB)

# The mesh would cover the cells, so supplies and the two top layers stay hidden.
save_image -width 1200 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Layers/M8 false} \
  -display_option {Layers/M9 false} \
  $::env(IMAGE_PNG)
