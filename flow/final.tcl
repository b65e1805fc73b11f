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
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(RESULTS_DIR)/6_final.spef

# REPORTS
report_worst_slack -max > $reports/6_final_slack.rpt
report_worst_slack -min >> $reports/6_final_slack.rpt
report_tns >> $reports/6_final_slack.rpt
report_clock_skew > $reports/6_final_clock.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -format end > $reports/6_final_paths.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -format end >> $reports/6_final_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_final_electrical.rpt
report_design_area > $reports/6_final_area.rpt
report_units $reports/6_final_units.rpt
