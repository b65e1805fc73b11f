set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] units.tcl]
set_propagated_clock [all_clocks]
set reports $::env(RESULTS_DIR)/reports
file mkdir $reports

# The database and DEF are written before extraction, which drops the
# router's patches.
write_db $::env(RESULTS_DIR)/6_final.odb
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog $::env(RESULTS_DIR)/6_final.v

# EXTRACTION
# The kit has one set of extraction rules, so one SPEF serves every corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(RESULTS_DIR)/6_final.spef

# REPORTS
report_design_area > $reports/6_final_area.rpt
report_units $reports/6_final_units.rpt
