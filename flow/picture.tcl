foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# Cells, macros and signal wires, without the supply straps. At 0.2 um a
# pixel the wires are still drawn; the Makefile scales the picture down.
save_image -resolution 0.2 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(PICTURE)
