set ::clock_tree_built 1
# One corner per session: with several loaded, every view takes the slow
# corner's clock-to-output. The SDC copy has no set_driving_cell, which would
# otherwise be counted into every arc of the model.
source [file join [file dirname [info script]] setup.tcl]

set_propagated_clock [all_clocks]
if {[info exists ::env(SPEF_FILE)]} {
  read_spef $::env(SPEF_FILE)
} else {
  estimate_parasitics -placement
}
write_timing_model -library_name $::env(DESIGN_NAME)_$::env(CORNER) $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$::env(CORNER).lib

if {$::env(CORNER) eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
}
