source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] units.tcl]
source [file join [file dirname [info script]] hold.tcl]

# SOLVER CLOCK GATE
# In the top, the solver's root clock gate is moved right below the block's
# clock pin on the south edge, so that the gated clock has no long wire.
set block [ord::get_db_block]
set root_gate [$block findInst u_solver_clock_gate.u_cell]
if {$root_gate ne "NULL"} {
  set solver [$block findInst u_solver]
  set pin_box [[$solver findITerm clk] getBBox]
  set gate_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set gate_y [expr {[[$solver getBBox] yMin] - 2 * [[$root_gate getMaster] getHeight]}]
  $root_gate setLocation $gate_x $gate_y
  $root_gate setPlacementStatus PLACED
  detailed_placement
}

# CLOCK TREE
# In the solver the unit and SRAM clock gates all hang off the root, one
# level deep, and in the top the solver's root gate does. The tree is built
# below them, with clock wires priced as on M5.
set_dont_use $::env(PLACE_DONT_USE)
set_dont_touch [get_cells -quiet u_iso_gate]
set_dont_touch [get_cells -quiet spare_*]
set_dont_touch [get_nets -quiet spare_*_high]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_wire_rc -clock -layer M5
# Until the SDC is read again below, the port budgets count from the ideal
# edge, so every output path looks a whole insertion late, every input path
# misses hold by as much, and the builder buys latency for them with its
# largest buffers. A level named in TREE_UNTIMED_PORTS builds its tree with
# the ports untimed.
if {[info exists ::env(TREE_UNTIMED_PORTS)] && $::env(DESIGN_NAME) in $::env(TREE_UNTIMED_PORTS)} {
  set_false_path -from [all_inputs -no_clocks]
  set_false_path -to [all_outputs]
}
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_R -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R} \
  {*}$::env(CTS_OPTIONS)
set_propagated_clock [all_clocks]

# CONSTRAINTS AFTER THE TREE
# Port budgets count from the mean arrival at the registers, which the SDC
# takes from the built tree once it is read again. Naming the mode drops the
# constraints read before the tree, which would otherwise add early edges of
# their own to the new ones.
set ::clock_tree_built 1
set_mode func
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# REPAIR
# Hold repair may use the delay cells from here on.
unset_dont_use [get_lib_cells $::env(HOLD_CELLS)]
estimate_parasitics -placement
set kept [keep_port_trees [expr {[info exists ::env(TEST_PORTS)] ? $::env(TEST_PORTS) : {}}]]
repair_timing -setup -hold -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN)
release_port_trees $kept
detailed_placement
mend_block_pins $::env(HOLD_SLACK_MARGIN) [lindex $::env(HOLD_CELLS) end] -placement

# PORT BUFFERS
# The solver's input nets are buffered by repair or take delay cells from
# hold repair, but a net whose single gate repair can drive directly keeps
# none (job_start in release 1.2). Every port that switches needs a buffer,
# so each input that still meets logic, rather than a buffer or a delay
# cell, gets one here. The clock and the scan inputs are left to the
# tree and the chains.
if {[info exists ::env(PORT_BUFFER)]} {
  set port_buffers 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [regexp {^(clk|scan_in.*)$} [$bterm getName]]} {
      continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
      continue
    }
    set logic 0
    foreach iterm [$net getITerms] {
      if {![regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
        set logic 1
      }
    }
    if {$logic} {
      insert_buffer -buffer_cell $::env(PORT_BUFFER) -net [get_nets [$net getName]] -buffer_name port_buffer -net_name port_net
      incr port_buffers
    }
  }
  puts "input ports buffered after hold repair: $port_buffers"
  detailed_placement
}
check_placement -verbose
check_constrained

# REPORTS
set reports $::env(RESULTS_DIR)/reports
file mkdir $reports
estimate_parasitics -placement
report_clock_skew > $reports/4_cts_clock.rpt
report_worst_slack -max > $reports/4_cts_slack.rpt
report_worst_slack -min >> $reports/4_cts_slack.rpt
report_tns >> $reports/4_cts_slack.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -format end > $reports/4_cts_paths.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -format end >> $reports/4_cts_paths.rpt
report_units $reports/4_cts_units.rpt

write_db $::env(RESULTS_DIR)/4_cts.odb
write_def $::env(RESULTS_DIR)/4_cts.def
