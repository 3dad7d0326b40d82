read_db $::env(BUILD)/placed.odb

# cells and macros without the supply straps
save_image -width 640 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(BUILD)/placed.png
