source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] checks.tcl]
set_propagated_clock [all_clocks]
set reports $::env(RESULTS_DIR)/reports
file mkdir $reports

# GLOBAL ROUTE
set_dont_use $::env(PLACE_DONT_USE)
set_dont_touch [get_cells -quiet u_iso_gate]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
global_route -congestion_report_file $reports/5_congestion.rpt

# REPAIR ON ROUTES
estimate_parasitics -global_routing
repair_timing -setup -hold -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental

# DETAILED ROUTE
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $reports/5_route_drc.rpt -verbose 0
check_antennas

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
check_macros
check_supplies $::env(SUPPLY_NETS)

write_db $::env(RESULTS_DIR)/5_route.odb
write_def $::env(RESULTS_DIR)/5_route.def
