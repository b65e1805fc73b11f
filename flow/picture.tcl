foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# Cells, macros and signal wires, without the supply straps. At 0.2 um a
# pixel the wires are still drawn; the Makefile scales the picture down and
# marks the spare clusters on it, so the picture spans the die exactly.
set die [[ord::get_db_block] getDieArea]
set micron [[ord::get_db_block] getDbUnitsPerMicron]
save_image -resolution 0.2 \
  -area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {double($value) / $micron}}] \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(PICTURE)
