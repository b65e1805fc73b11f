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

# STANDARD CELLS BY RAIL
# Macros are left out, and so are fill, decap and taps, which draw only leakage.
set cells [get_cells -hierarchical -filter "ref_name =~ *_ASAP7_75t_*"]
set rail_cells(VDD) {}
set rail_cells(VDD_SR) {}
foreach cell $cells {
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [get_property $cell ref_name]]} {
    continue
  }
  if {[string match u_solver/* [get_full_name $cell]]} {
    lappend rail_cells(VDD_SR) $cell
  } else {
    lappend rail_cells(VDD) $cell
  }
}
puts "power: [llength $rail_cells(VDD)] cells on VDD, [llength $rail_cells(VDD_SR)] on VDD_SR"

proc cell_power {cells} {
  with_output_to_variable text { report_power -instances $cells -digits 6 }
  set total 0.0
  set count 0
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(\S+)\s+(\S+)\s+(\S+)\s+([0-9.eE+-]+)\s+\S+$} $line -> internal switching leakage power]
        && [string is double -strict $internal]} {
      set total [expr {$total + $power}]
      incr count
    }
  }
  if {$count != [llength $cells]} {
    puts "power: read $count of [llength $cells] cells from report_power"
    exit 2
  }
  return $total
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
  foreach rail {VDD VDD_SR} {
    set power($window,$rail) [cell_power $rail_cells($rail)]
  }
  set power($window) [expr {$power($window,VDD) + $power($window,VDD_SR)}]
  puts [format "power %-9s %-7s VDD %7.3f mW  VDD_SR %7.3f mW  standard cells %7.3f mW" $window $source \
    [expr {$power($window,VDD) * 1e3}] [expr {$power($window,VDD_SR) * 1e3}] [expr {$power($window) * 1e3}]]
}

# IDLE AGAINST PEAK
set idle $::env(IDLE_WINDOW)
set peak $::env(PEAK_WINDOW)
set limit $::env(IDLE_LIMIT_PCT)
set failed 0
foreach window $::env(WINDOWS) {
  if {$window eq $idle} {
    continue
  }
  set share [expr {100.0 * $power($idle) / $power($window)}]
  set verdict "reported"
  if {$window eq $peak} {
    set verdict [expr {$share <= $limit ? "ok" : "FAIL"}]
    set failed [expr {$share > $limit}]
  }
  puts [format "power %s over %-9s %6.2f%% (limit %g%% of %s) %s" $idle $window $share $limit $peak $verdict]
}
if {$failed} {
  exit 1
}
