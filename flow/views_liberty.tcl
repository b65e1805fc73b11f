set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] views_supplies.tcl]

# One corner per session, as for the solver's views in abstract.tcl. The
# library takes the file's name (toa_top_SS, toa_top_shift_SS), so that the
# SoC can load every mode and corner side by side.
set_propagated_clock [all_clocks]
read_spef $::env(SPEF_FILE)
write_timing_model -library_name [file rootname [file tail $::env(LIBERTY_FILE)]] $::env(LIBERTY_FILE)
