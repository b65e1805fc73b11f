# Port budgets count from the built tree, so the SDC must see it.
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] hold.tcl]
set_propagated_clock [all_clocks]
set reports $::env(RESULTS_DIR)/reports
file mkdir $reports

set_dont_use $::env(PLACE_DONT_USE)
unset_dont_use [get_lib_cells $::env(HOLD_CELLS)]
set_dont_touch [get_cells -quiet u_iso_gate]
set_dont_touch [get_cells -quiet spare_*]
set_dont_touch [get_nets -quiet spare_*_high]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)

# KEPT BUFFER TREES
# test_mode and scan_en are held constant in the functional mode that the
# repair times, so it would size their buffers blind. In the first 1 GHz
# layout of the top it made one of them an HB1xp67, whose slew then broke
# the limit at sign-off. Their buffers keep the sizes that placement gave,
# and the hold chains behind the ports in KEPT_PORTS those of the tree step.
set kept [keep_port_trees [concat {test_mode scan_en} $::env(KEPT_PORTS)]]

# REPAIR ON EXTRACTED WIRES
# The router's own repair loop runs from a hook.
source $::env(ECO_REPAIR)
release_port_trees $kept

# FAULTED NETS
# Signal nets that still carry a router marker, such as a tie cell's wire
# into a regfile pin beside the macro's supply bar, are routed again from
# scratch, twice at most.
proc faulted_nets {} {
  set block [ord::get_db_block]
  set nets {}
  set category [$block findMarkerCategory DRC]
  if {$category eq "NULL"} {
    return {}
  }
  foreach rule [$category getMarkerCategories] {
    foreach marker [$rule getMarkers] {
      foreach source [$marker getSources] {
        set net [$block findNet [$source getName]]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && $net ni $nets} {
          lappend nets $net
        }
      }
    }
  }
  return $nets
}

for {set attempt 0} {$attempt < 2 && [llength [faulted_nets]] > 0} {incr attempt} {
  set nets [faulted_nets]
  puts "routing again: [lmap net $nets {$net getName}]"
  global_route -start_incremental
  foreach net $nets {
    odb::dbWire_destroy [$net getWire]
  }
  global_route -end_incremental
  detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -output_drc $reports/5_eco_drc.rpt -verbose 0
}
set category [[ord::get_db_block] findMarkerCategory DRC]
set markers [expr {$category eq "NULL" ? 0 : [$category getMarkerCount]}]
puts "router markers left: $markers"
check_antennas

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
check_macros
check_supplies $::env(SUPPLY_NETS)

# The database is written before extraction, which drops the router's patches.
write_db $::env(RESULTS_DIR)/5_eco.odb
write_def $::env(RESULTS_DIR)/5_eco.def

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(RESULTS_DIR)/5_eco.spef
read_spef $::env(RESULTS_DIR)/5_eco.spef
report_worst_slack -max > $reports/5_eco_slack.rpt
report_worst_slack -min >> $reports/5_eco_slack.rpt
report_tns >> $reports/5_eco_slack.rpt
set out [open $reports/5_eco_slack.rpt a]
puts $out "router markers $markers"
close $out
