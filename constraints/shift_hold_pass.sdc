# SHIFT CAPTURES
# Only the route stage's shift hold pass reads this, after the level's shift constraints, and sign-off never
# does. With scan_en high every scan flop takes SI, so a shift captures at SI pins, at a hardened block's
# scan inputs and at the scan outputs alone. The kit's Liberty still checks hold at D with SE high, so without
# these exceptions the pass pads D pins, SRAM inputs and functional outputs too. Their hold is the functional
# mode's, repaired where the 1.000 ns clock bounds the padding, and a cell added here under the 10 ns shift
# clock costs their setup at SS. This pass therefore leaves their hold unchecked.
set functional_ends {}
foreach pin [all_registers -data_pins] {
  set name [get_property $pin lib_pin_name]
  if {$name ne "SI" && ![string match {scan_in*} $name]} {
    lappend functional_ends $pin
  }
}
foreach port [all_outputs] {
  if {![string match {scan_out*} [get_full_name $port]]} {
    lappend functional_ends $port
  }
}
set_false_path -hold -to $functional_ends

# Clock gate enables, which test_mode overrides in this mode, for the same reason.
set_false_path -hold -to [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*"] -filter "lib_pin_name == ENA"]
