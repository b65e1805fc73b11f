foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
foreach lib [concat $::env(LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}
read_db $::env(ODB_FILE)

set level $::env(LEVEL)
set mode $::env(MODE)
set corner $::env(CORNER)
set heading [format "clock slew %-10s %-5s %-2s:" $level $mode $corner]

# CONSTRAINTS
# The clock-path limit is taken as the SDC sets it: each set_max_transition
# with -clock_path is noted for the clocks it names on its way to the timer.
array set limit {}
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
  if {"-clock_path" in $args} {
    set words [lsearch -all -inline -not -glob $args -*]
    foreach clock [lindex $words 1] {
      set name [get_property $clock full_name]
      set value [lindex $words 0]
      if {![info exists ::limit($name)] || $value < $::limit($name)} {
        set ::limit($name) $value
      }
    }
  }
  sdc_set_max_transition {*}$args
}
set ::clock_tree_built 1
foreach sdc $::env(SDC_FILES) {
  read_sdc $sdc
}
rename set_max_transition {}
rename sdc_set_max_transition set_max_transition

source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
read_spef $::env(SPEF_FILE)

# CLOCK NETWORK
# Every pin between a clock source and the register and macro clock pins,
# tree buffers, gates and muxes included, and the clock ports.
set pins {}
foreach port [get_ports -quiet *] {
  set pin [sta::get_port_pin $port]
  if {[sta::is_clock $pin]} {
    lappend pins $pin
  }
}
foreach pin [get_pins -quiet -hierarchical *] {
  if {![get_property $pin is_hierarchical] && [sta::is_clock $pin]} {
    lappend pins $pin
  }
}
if {[llength $pins] == 0} {
  puts "$heading no clock pin found in $::env(ODB_FILE), FAIL"
  exit 2
}

# SLEW AGAINST THE LIMIT
# A pin that the mode's case analysis holds at a constant, such as the read
# clock of the capture SRAMs behind its gate while VDD_SR is off, carries no
# edge and is counted apart. Any other pin that no clock reaches fails.
set rows {}
set unlimited {}
set over 0
set held 0
foreach pin $pins {
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew]} {
    puts "$heading no slew at [get_full_name $pin], FAIL"
    exit 2
  }
  set clocks [get_property $pin clocks]
  if {[llength $clocks] == 0} {
    if {[sta::pin_sim_logic_value $pin] in {0 1}} {
      incr held
      continue
    }
    puts "$heading no clock reaches [get_full_name $pin], FAIL"
    exit 2
  }
  set pin_limit ""
  foreach clock $clocks {
    set name [get_property $clock full_name]
    if {![info exists limit($name)]} {
      lappend unlimited $name
    } elseif {$pin_limit eq "" || $limit($name) < $pin_limit} {
      set pin_limit $limit($name)
    }
  }
  if {$pin_limit eq ""} {
    continue
  }
  if {$slew > $pin_limit} {
    incr over
  }
  set cell [expr {[get_property $pin is_port] ? "port" : [get_property [get_cells -of_objects $pin] ref_name]}]
  lappend rows [list $slew $pin_limit [get_full_name $pin] $cell]
}
if {[llength $unlimited] > 0} {
  set names [lsort -unique $unlimited]
  puts "$heading no set_max_transition -clock_path for $names in $::env(SDC_FILES), FAIL"
  exit 2
}
set rows [lsort -real -decreasing -index 0 $rows]

if {[info exists ::env(REPORT_FILE)]} {
  set out [open $::env(REPORT_FILE) w]
  puts $out [format "%8s %8s  %-48s %s" slew limit pin cell]
  foreach row $rows {
    puts $out [format "%8.1f %8.1f  %-48s %s" {*}$row]
  }
  close $out
}

lassign [lindex $rows 0] worst worst_limit worst_pin
set verdict [expr {$over > 0 ? "FAIL" : "ok"}]
puts [format "%s %6d pins, worst %6.1f ps at %s, limit %.1f ps, %d over, %d held by case analysis, %s" \
  $heading [llength $rows] $worst $worst_pin $worst_limit $over $held $verdict]
exit [expr {$over > 0}]
