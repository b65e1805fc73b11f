foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
foreach lib [concat $::env(LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}
read_verilog $::env(SOLVER_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design -hier toa_top

# PARASITICS
read_spef $::env(TOP_SPEF)
read_spef -path u_solver $::env(SOLVER_SPEF)

# CONSTRAINTS
set ::clock_tree_built [expr {$::env(CLOCKS) eq "propagated"}]
read_sdc $::env(SDC_FILE)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# STANDARD CELLS BY RAIL AND GROUP
# Macros are left out, and so are fill, decap and taps, which draw only leakage.
# A cell is in the clock network when every output carries a clock, as in the
# timer's own power groups, and the rest are registers or logic.
set groups {clock register logic}
set cells [get_cells -hierarchical -filter "ref_name =~ *_ASAP7_75t_*"]
foreach rail {VDD VDD_SR} {
  foreach group $groups {
    set group_cells($rail,$group) {}
  }
}
foreach cell $cells {
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [get_property $cell ref_name]]} {
    continue
  }
  set rail [expr {[string match u_solver/* [get_full_name $cell]] ? "VDD_SR" : "VDD"}]
  set group clock
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    if {[llength [get_property $pin clocks]] == 0} {
      set group [expr {[get_property $cell is_sequential] ? "register" : "logic"}]
      break
    }
  }
  lappend group_cells($rail,$group) $cell
}
foreach rail {VDD VDD_SR} {
  set counts {}
  foreach group $groups {
    lappend counts "[llength $group_cells($rail,$group)] $group"
  }
  puts "power: $rail cells [join $counts {, }]"
}

# Returns the total and the leakage of the cells in watts.
proc cell_power {cells} {
  if {[llength $cells] == 0} {
    return {0.0 0.0}
  }
  with_output_to_variable text { report_power -instances $cells -digits 6 }
  set total 0.0
  set leakage_total 0.0
  set count 0
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(\S+)\s+(\S+)\s+(\S+)\s+([0-9.eE+-]+)\s+\S+$} $line -> internal switching leakage power]
        && [string is double -strict $internal]} {
      set total [expr {$total + $power}]
      set leakage_total [expr {$leakage_total + $leakage}]
      incr count
    }
  }
  if {$count != [llength $cells]} {
    puts "power: read $count of [llength $cells] cells from report_power"
    exit 2
  }
  return [list $total $leakage_total]
}

# RTL ACTIVITY BY NAME
# A window with an activity file next to its dump was simulated on the RTL.
# read_vcd then finds only the ports and the solver's pins, so each register
# output and clock gate output gets its own RTL signal's activity from
# rtl_activity.py, and the timer propagates it from there.
foreach cell [get_cells -hierarchical *] {
  set cell_by_name([get_full_name $cell]) $cell
}

proc apply_activity {file} {
  global cell_by_name
  set text [open $file]
  set applied 0
  while {[gets $text line] >= 0} {
    lassign [split $line "\t"] name kind density duty
    if {![info exists cell_by_name($name)]} {
      puts "power: $name of the activity file is not in the netlist"
      exit 2
    }
    if {$kind eq "GCLK"} {
      set pin [get_pins -of_objects $cell_by_name($name) -filter "name == GCLK"]
    } else {
      set pin [get_pins -of_objects $cell_by_name($name) -filter "direction == output"]
      if {[get_property $pin name] eq "QN"} {
        set duty [expr {1.0 - $duty}]
      }
    }
    # Densities are per picosecond, the library's time unit.
    set_power_activity -pins $pin -density $density -duty $duty
    incr applied
  }
  close $text
  puts "power: RTL activity on $applied register and clock gate outputs"
}

# WINDOWS
# Activities stay on a pin until they are read again, so the windows from RTL,
# which all set the same pins, come before those from the netlists.
foreach window $::env(WINDOWS) {
  read_vcd -scope $::env(VCD_SCOPE) $::env(WINDOW_DIR)/$window.vcd
  set source netlist
  if {[file exists $::env(WINDOW_DIR)/$window.act]} {
    apply_activity $::env(WINDOW_DIR)/$window.act
    set source RTL
  }
  set lines {}
  foreach rail {VDD VDD_SR} {
    set power($window,$rail) 0.0
    set rail_leakage 0.0
    set parts {}
    foreach group $groups {
      lassign [cell_power $group_cells($rail,$group)] watts leakage
      set power($window,$rail) [expr {$power($window,$rail) + $watts}]
      set rail_leakage [expr {$rail_leakage + $leakage}]
      lappend parts [format "%s %7.3f" $group [expr {$watts * 1e3}]]
    }
    lappend lines [format "power %-9s %-7s %-6s %s mW, of which leakage %7.3f mW" $window $source $rail \
      [join $parts ", "] [expr {$rail_leakage * 1e3}]]
  }
  set power($window) [expr {$power($window,VDD) + $power($window,VDD_SR)}]
  puts [format "power %-9s %-7s VDD %7.3f mW  VDD_SR %7.3f mW  standard cells %7.3f mW" $window $source \
    [expr {$power($window,VDD) * 1e3}] [expr {$power($window,VDD_SR) * 1e3}] [expr {$power($window) * 1e3}]]
  puts [join $lines "\n"]
}

# IDLE AGAINST PEAK
# The first idle window is judged against the peak, and the other shares are
# only reported.
set judged [lindex $::env(IDLE_WINDOWS) 0]
set peak $::env(PEAK_WINDOW)
set limit $::env(IDLE_LIMIT_PCT)
foreach window [list $judged $peak] {
  if {![info exists power($window)]} {
    puts "power: no window $window among $::env(WINDOWS)"
    exit 2
  }
}
foreach idle $::env(IDLE_WINDOWS) {
  foreach window $::env(WINDOWS) {
    if {$window in $::env(IDLE_WINDOWS) || ($idle eq $judged && $window eq $peak)} {
      continue
    }
    set share [expr {100.0 * $power($idle) / $power($window)}]
    puts [format "power %-8s over %-9s %6.2f%% (limit %g%% of %s) reported" $idle $window $share $limit $peak]
  }
}
set share [expr {100.0 * $power($judged) / $power($peak)}]
set failed [expr {$share > $limit}]
puts [format "power %-8s over %-9s %6.2f%% (limit %g%% of %s) %s" $judged $peak $share $limit $peak \
  [expr {$failed ? "FAIL" : "ok"}]]
if {$failed} {
  exit 1
}
