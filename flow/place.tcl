source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] units.tcl]
source [file join [file dirname [info script]] hold.tcl]

# ENTRY CHECKS
check_macros
check_supplies $::env(SUPPLY_NETS)

# GLOBAL PLACEMENT
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(PLACE_DONT_USE)
# The off mode's case analysis names the isolation buffer's pin.
set_dont_touch [get_cells -quiet u_iso_gate]
set_dont_touch [get_cells -quiet spare_*]
set_dont_touch [get_nets -quiet spare_*_high]
global_placement -timing_driven -density $::env(PLACE_DENSITY) -skip_io

# SCAN CHAINS
source [file join [file dirname [info script]] scan_stitch.tcl]
check_constrained

# PORT BUFFERS
# The top's ports meet its logic directly, so each gets a buffer of its own.
# The solver's port nets are buffered by repair.
if {[info exists ::env(BUFFER_PORTS)]} {
  buffer_ports
  # buffer_ports leaves out ports that case analysis holds constant, such as
  # the scan outputs that test_mode gates in functional use: each output
  # still driven by something other than a buffer gets one here.
  set port_buffers 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} {
      continue
    }
    set net [$bterm getNet]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [[$iterm getInst] getMaster]
      }
    }
    if {$driver eq "" || [string match BUF* [$driver getName]]} {
      continue
    }
    insert_buffer -buffer_cell $::env(PORT_BUFFER) -net [get_nets [$net getName]] -buffer_name port_buffer -net_name port_net
    incr port_buffers
  }
  puts "constant output ports buffered: $port_buffers"
}

# REPAIR
# Case analysis holds the test ports constant in every mode, so the timer
# gives their trees no transitions and repair would not see their slew. The
# repair of slew and load sees the ports in TEST_PORTS switching, and timing
# repair, which would size their trees blind, keeps them.
set test_ports {}
if {[info exists ::env(TEST_PORTS)] && $::env(TEST_PORTS) ne ""} {
  set test_ports [get_ports $::env(TEST_PORTS)]
}
estimate_parasitics -placement
if {[llength $test_ports]} {
  unset_case_analysis $test_ports
}
repair_design
if {[llength $test_ports]} {
  set_case_analysis 0 $test_ports
}
detailed_placement
estimate_parasitics -placement
set kept [keep_port_trees [expr {[llength $test_ports] ? $::env(TEST_PORTS) : {}}]]
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
release_port_trees $kept
detailed_placement
optimize_mirroring
check_placement -verbose

# EXIT CHECKS
global_connect
check_macros
check_supplies $::env(SUPPLY_NETS)

# REPORTS
set reports $::env(RESULTS_DIR)/reports
file mkdir $reports
estimate_parasitics -placement
report_worst_slack -max > $reports/3_place_slack.rpt
report_tns >> $reports/3_place_slack.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -fields {slew cap fanout} \
  -format full_clock_expanded > $reports/3_place_paths.rpt
report_design_area > $reports/3_place_area.rpt
report_units $reports/3_place_units.rpt

write_db $::env(RESULTS_DIR)/3_place.odb
write_def $::env(RESULTS_DIR)/3_place.def
write_verilog $::env(RESULTS_DIR)/3_place.v
