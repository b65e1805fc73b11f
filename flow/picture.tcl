foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# Cells and macros over the M8/M9 straps. At 0.2 um a pixel the cells are
# still drawn; the Makefile scales the picture down afterwards.
save_image -resolution 0.2 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Layers/M1 false} \
  -display_option {Layers/M2 false} \
  -display_option {Layers/M5 false} \
  -display_option {Layers/M6 false} \
  -display_option {Layers/M7 false} \
  -display_option {Layers/M3 false} \
  -display_option {Layers/M4 false} \
  $::env(PICTURE)
