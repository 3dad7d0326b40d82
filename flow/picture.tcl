set stage $::env(PICTURE_STAGE)
read_db $::env(BUILD)/$stage.odb

# cells, macros and signal wires without the supply straps or fill
save_image -width 640 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {{Instances/Physical/Fill cell} false} \
  $::env(BUILD)/$stage.png
