foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
foreach lib [concat $::env(LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}
read_verilog $::env(SOLVER_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design -hier toa_top

# SRAM CLOCK PINS
# SRAMs are the memory cells of the Liberty, and their clock pins the input
# pins marked as clocks. Each window's toggles at those pins are read before
# the constraints, because once a clock is defined the timer gives an ungated
# clock pin the clock's own activity instead of the dump's. A window without
# a span file, or whose dump leaves a clock pin unannotated, gets no count, and
# the SRAM target then fails.
set srams [get_cells -hierarchical -quiet -filter is_memory *]
if {[llength $srams] == 0} {
  puts "power: no SRAM in the netlists"
  exit 2
}
set sram_pins {}
foreach sram $srams {
  set pins [get_pins -of_objects $sram -filter "direction == input && is_clock"]
  if {[llength $pins] == 0} {
    puts "power: [get_full_name $sram] has no clock pin in its Liberty"
    exit 2
  }
  lappend sram_pins {*}$pins
}

foreach window $::env(WINDOWS) {
  set span_file $::env(WINDOW_DIR)/$window.span
  if {![file exists $span_file]} {
    puts "power: no span for $window ($span_file)"
    exit 2
  }
  set text [open $span_file]
  lassign [split [string trim [read $text]]] start_ns end_ns
  close $text
  set length_ns($window) [expr {$end_ns - $start_ns}]
  set span($window) [format "%.0f to %.0f ns" $start_ns $end_ns]
  if {[file exists $::env(WINDOW_DIR)/$window.act]} {
    continue
  }
  read_vcd -scope $::env(VCD_SCOPE) $::env(WINDOW_DIR)/$window.vcd
  foreach pin $sram_pins {
    lassign [get_property $pin activity] density duty origin
    if {$origin eq "vcd"} {
      set toggles($window,[get_full_name $pin]) [expr {round($density * $length_ns($window) * 1e-9)}]
    }
  }
}

# The RTL windows below need pins without activity of their own, through which
# the timer propagates the registers' activity, so the dumps read here are
# removed again.
unset_power_activity -pins [get_pins -hierarchical -filter "is_hierarchical == 0" *]
unset_power_activity -input_ports [get_ports *]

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
    # A clock gate and a register each have one output.
    set pin [get_pins -of_objects $cell_by_name($name) -filter "direction == output"]
    if {[llength $pin] != 1} {
      puts "power: $name has [llength $pin] outputs"
      exit 2
    }
    if {$kind ne "GCLK" && [get_property $pin name] eq "QN"} {
      set duty [expr {1.0 - $duty}]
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
  set source($window) netlist
  if {[file exists $::env(WINDOW_DIR)/$window.act]} {
    apply_activity $::env(WINDOW_DIR)/$window.act
    set source($window) RTL
  }
  set lines {}
  foreach rail {VDD VDD_SR} {
    set power($window,$rail) 0.0
    set leakage($window,$rail) 0.0
    set parts {}
    foreach group $groups {
      lassign [cell_power $group_cells($rail,$group)] watts group_leakage
      set power($window,$rail,$group) $watts
      set power($window,$rail) [expr {$power($window,$rail) + $watts}]
      set leakage($window,$rail) [expr {$leakage($window,$rail) + $group_leakage}]
      lappend parts [format "%s %7.3f" $group [expr {$watts * 1e3}]]
    }
    lappend lines [format "power %-9s %-7s %-6s %s mW, of which leakage %7.3f mW" $window $source($window) $rail \
      [join $parts ", "] [expr {$leakage($window,$rail) * 1e3}]]
  }
  set power($window) [expr {$power($window,VDD) + $power($window,VDD_SR)}]
  puts [format "power %-9s %-7s VDD %7.3f mW  VDD_SR %7.3f mW  standard cells %7.3f mW" $window $source($window) \
    [expr {$power($window,VDD) * 1e3}] [expr {$power($window,VDD_SR) * 1e3}] [expr {$power($window) * 1e3}]]
  puts [join $lines "\n"]
}

# SRAMS BY WINDOW
# An SRAM counts as active in a window when any of its clock pins toggles.
proc sram_state {window sram} {
  global toggles
  set counts {}
  set active 0
  foreach pin [get_pins -of_objects $sram -filter "direction == input && is_clock"] {
    set name [get_full_name $pin]
    if {![info exists toggles($window,$name)]} {
      return [list "not in the dump" -1]
    }
    lappend counts "[get_property $pin lib_pin_name] $toggles($window,$name)"
    if {$toggles($window,$name) > 0} {
      set active 1
    }
  }
  return [list [join $counts ", "] $active]
}

set sram_watts $::env(SRAM_ACTIVE_W)
foreach window $::env(TABLE_WINDOWS) {
  set active_count($window) 0
  set measured($window) 1
  if {$source($window) ne "netlist"} {
    set measured($window) 0
    puts [format "power sram %-7s not measured, since the RTL dump names no pin of the netlists" $window]
    continue
  }
  foreach sram $srams {
    lassign [sram_state $window $sram] counts active
    if {$active < 0} {
      set measured($window) 0
      set state "not measured"
    } elseif {$active} {
      incr active_count($window)
      set state [format "active %.3f mW" [expr {$sram_watts * 1e3}]]
    } else {
      set state "clocks still"
    }
    puts [format "power sram %-7s %-30s %-22s %s" $window [get_full_name $sram] $counts $state]
  }
}

# TABLE
puts [format "power table %-7s %-18s %-6s %7s %8s %7s %8s %8s  %s" window span rail clock register logic leakage total \
  "SRAMs active"]
foreach window $::env(TABLE_WINDOWS) {
  if {![info exists power($window)]} {
    puts "power: no window $window among $::env(WINDOWS)"
    exit 2
  }
  set sram_text [expr {$measured($window)
    ? [format "%d of %d, %.3f mW" $active_count($window) [llength $srams] [expr {$active_count($window) * $sram_watts * 1e3}]]
    : "not measured"}]
  foreach rail {VDD VDD_SR} {
    puts [format "power table %-7s %-18s %-6s %7.3f %8.3f %7.3f %8.3f %8.3f" $window $span($window) $rail \
      [expr {$power($window,$rail,clock) * 1e3}] [expr {$power($window,$rail,register) * 1e3}] \
      [expr {$power($window,$rail,logic) * 1e3}] [expr {$leakage($window,$rail) * 1e3}] \
      [expr {$power($window,$rail) * 1e3}]]
  }
  puts [format "power table %-7s %-18s %-6s %7.3f %8.3f %7.3f %8.3f %8.3f  %s" $window $span($window) both \
    [expr {($power($window,VDD,clock) + $power($window,VDD_SR,clock)) * 1e3}] \
    [expr {($power($window,VDD,register) + $power($window,VDD_SR,register)) * 1e3}] \
    [expr {($power($window,VDD,logic) + $power($window,VDD_SR,logic)) * 1e3}] \
    [expr {($leakage($window,VDD) + $leakage($window,VDD_SR)) * 1e3}] [expr {$power($window) * 1e3}] $sram_text]
}

# IDLE AGAINST PEAK
# The first idle window is judged against the peak, and the shares of the
# other busy windows are only reported.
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
    if {![regexp {^(peak|jacobi|scan)} $window] || ($idle eq $judged && $window eq $peak)} {
      continue
    }
    set share [expr {100.0 * $power($idle) / $power($window)}]
    puts [format "power %-8s over %-10s %6.2f%% (limit %g%% of %s) reported" $idle $window $share $limit $peak]
  }
}
set failed 0
set share [expr {100.0 * $power($judged) / $power($peak)}]
set verdict [expr {$share > $limit ? "FAIL" : "ok"}]
puts [format "power %-8s over %-10s %6.2f%% (limit %g%% of %s) %s" $judged $peak $share $limit $peak $verdict]
incr failed [expr {$verdict eq "FAIL"}]

# LIMITS OF THE GATED RELEASE
# The figures are judged as printed, to the microwatt.
set idle_mw [expr {round($power($judged) * 1e6) / 1e3}]
set verdict [expr {$idle_mw > $::env(IDLE_LIMIT_MW) ? "FAIL" : "ok"}]
puts [format "power %-8s standard cells %7.3f mW (limit %.3f mW) %s" $judged $idle_mw $::env(IDLE_LIMIT_MW) $verdict]
incr failed [expr {$verdict eq "FAIL"}]

set peak_mw [expr {round($power($peak) * 1e6) / 1e3}]
set verdict [expr {$peak_mw > $::env(PEAK_LIMIT_MW) ? "FAIL" : "ok"}]
if {$source($peak) ne "netlist"} {
  set verdict "FAIL, not from the netlists"
}
puts [format "power %-8s standard cells %7.3f mW (limit %.3f mW) %s" $peak $peak_mw $::env(PEAK_LIMIT_MW) $verdict]
incr failed [expr {$verdict ne "ok"}]

set running {}
set unmeasured 0
foreach sram $srams {
  lassign [sram_state $judged $sram] counts active
  if {$active > 0} {
    lappend running [get_full_name $sram]
  } elseif {$active < 0} {
    incr unmeasured
  }
}
if {$source($judged) ne "netlist"} {
  set verdict "FAIL, not from the netlists"
} elseif {$unmeasured > 0} {
  set verdict "FAIL, $unmeasured SRAMs not in the dump"
} elseif {[llength $running] > 0} {
  set verdict "FAIL"
} else {
  set verdict "ok"
}
puts [format "power %-8s SRAM clocks toggling in %d of %d SRAMs (limit 0) %s" $judged [llength $running] \
  [llength $srams] $verdict]
incr failed [expr {$verdict ne "ok"}]

if {$failed > 0} {
  exit 1
}
