# Port budgets count from the built tree, so the SDC must see it.
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] hold.tcl]
set_propagated_clock [all_clocks]
set reports $::env(RESULTS_DIR)/reports
file mkdir $reports

# GLOBAL ROUTE
set_dont_use $::env(PLACE_DONT_USE)
unset_dont_use [get_lib_cells $::env(HOLD_CELLS)]
set_dont_touch [get_cells -quiet u_iso_gate]
set_dont_touch [get_cells -quiet spare_*]
set_dont_touch [get_nets -quiet spare_*_high]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
global_route -congestion_report_file $reports/5_congestion.rpt

# REPAIR ON ROUTES
# Hold repair pads ends that meet hold narrowly. On the solver's control
# inputs, whose hold chains the tree step built, that padding took setup
# slack at SS that the 1 GHz clock does not leave, so those chains stay as
# they are from here on.
set kept [keep_port_trees $::env(KEPT_PORTS)]
estimate_parasitics -global_routing
repair_timing -setup -hold -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
mend_block_pins $::env(HOLD_SLACK_MARGIN) [lindex $::env(HOLD_CELLS) end] -global_routing
check_placement -verbose

# SHIFT MODE HOLD
# One more hold pass under the shift constraints, where test_mode opens the
# top's scan outputs. The pass's own constraints leave hold checked only
# where a shift captures, so that no functional end is padded at the cost
# of setup at SS.
set_mode shift
read_constraints $::env(SHIFT_SDC_FILE)
read_constraints $::env(SHIFT_HOLD_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement -verbose
release_port_trees $kept
report_worst_slack -max > $reports/5_route_shift_slack.rpt
report_worst_slack -min >> $reports/5_route_shift_slack.rpt

global_route -start_incremental
global_route -end_incremental

# REGFILE PIN EDGES
# Each regfile's M4 pins lie 24 nm below its M4 supply bars. A via dropped
# onto the M5 track just inside the macro breaks spacing to the bar, so M5
# is closed over a 60 nm strip along the pin edge.
set block [ord::get_db_block]
set m5 [[ord::get_db_tech] findLayer M5]
set strip [expr {round(0.06 * [$block getDbUnitsPerMicron])}]
foreach inst [$block getInsts] {
  if {![string match fakeregfile* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MY"} {
    odb::dbObstruction_create $block $m5 [expr {[$box xMax] - $strip}] [$box yMin] [$box xMax] [$box yMax]
  } else {
    odb::dbObstruction_create $block $m5 [$box xMin] [$box yMin] [expr {[$box xMin] + $strip}] [$box yMax]
  }
}

# DETAILED ROUTE
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $reports/5_route_drc.rpt -verbose 0
check_antennas

write_db $::env(RESULTS_DIR)/5_route.odb
write_def $::env(RESULTS_DIR)/5_route.def
