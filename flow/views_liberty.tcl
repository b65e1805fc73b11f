set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] views_supplies.tcl]

# One corner per session, as for the solver's views in abstract.tcl.
set_propagated_clock [all_clocks]
read_spef $::env(SPEF_FILE)
write_timing_model -library_name $::env(DESIGN_NAME)_$::env(CORNER) $::env(LIBERTY_FILE)
