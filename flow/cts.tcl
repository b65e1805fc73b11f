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
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_R -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R} \
  {*}$::env(CTS_OPTIONS)
set_propagated_clock [all_clocks]

# EARLY REGISTERS
# In the top the tree is built without regard to the time behind the gates, so
# that the solver's pin gets no credit for the block's own insertion. The clk
# registers that no gate clocks, and those behind a gate with few loads, then
# see the clock up to 150 ps before the rest at SS, and the port paths need
# every register near one mean. Each leaf net whose registers arrive over 25 ps
# before the mean of the gated registers gets a buffer in front of them, round
# after round, at the slow corner.
proc behind_gate {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0} {
      return [list [[lindex [$net getBTerms] 0] getName] 0]
    }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
      }
    }
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set source [lindex [behind_gate [$inst findITerm CLK]] 0]
      return [list $source 1]
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return [list "" 0]
}

# The timer finds each pin by its exact name, since names carry brackets.
proc timer_pin {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    error "early registers: no pin $name"
  }
  return $pin
}

proc mean_arrival {names} {
  set sum 0.0
  foreach name $names {
    set pin [timer_pin $name]
    with_output_to_variable text {report_arrival -scene SS -digits 2 $pin}
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      error "early registers: no rise arrival at $name"
    }
    set sum [expr {$sum + ($early + $late) / 2.0}]
  }
  return [expr {$sum / [llength $names]}]
}

if {[info exists ::env(EARLY_REGISTER_BUFFER)]} {
  set registers {}
  set gated {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [string match ICG* [$master getName]] || [$master isBlock]} {
      continue
    }
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL"} {
      continue
    }
    lassign [behind_gate $clock_pin] port gate
    if {$port ne "clk"} {
      continue
    }
    lappend registers "[$inst getName]/CLK"
    if {$gate} {
      lappend gated "[$inst getName]/CLK"
    }
  }
  estimate_parasitics -placement
  set target [mean_arrival $gated]
  puts [format "early registers: %d on clk, %d behind a gate, whose mean is %.1f ps" [llength $registers] \
    [llength $gated] $target]
  for {set round 1} {$round <= 8} {incr round} {
    set nets {}
    foreach name $registers {
      dict lappend nets [[[$block findITerm $name] getNet] getName] $name
    }
    set early {}
    dict for {net names} $nets {
      if {[mean_arrival $names] < $target - 25.0} {
        lappend early $names
      }
    }
    puts "early registers: round $round, [llength $early] leaf nets early"
    if {[llength $early] == 0} {
      break
    }
    set index 0
    foreach names $early {
      incr index
      insert_buffer -buffer_cell $::env(EARLY_REGISTER_BUFFER) -load_pins [lmap name $names {timer_pin $name}] \
        -buffer_name early_balance_${round}_$index -net_name early_balance_${round}_$index
    }
    detailed_placement
    estimate_parasitics -placement
  }
}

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
repair_timing -setup -hold -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
mend_block_pins $::env(HOLD_SLACK_MARGIN) [lindex $::env(HOLD_CELLS) end] -placement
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
