set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]

set_propagated_clock [all_clocks]
read_spef $::env(SPEF_FILE)
unset_timing_derate
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

proc rise_midpoint {pin} {
  with_output_to_variable text {report_arrival -digits 2 $pin}
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    puts "clock path: no rise arrival of clk at $pin"
    exit 2
  }
  return [expr {($early + $late) / 2.0}]
}

proc place {name} {
  set box [[[ord::get_db_block] findInst $name] getBBox]
  return [format "%.1f %.1f" [expr {double([$box xMin]) / $::micron}] [expr {double([$box yMin]) / $::micron}]]
}

proc wire_length {name} {
  set wire [[[ord::get_db_block] findNet $name] getWire]
  return [expr {$wire eq "NULL" ? 0.0 : double([$wire getLength]) / $::micron}]
}

# PATHS
# Each stage from the sink back to the clk port: the driving cell, its place
# (lower left, um), the arrival and slew at its output, the loads and the
# routed length of the net that it drives.
set out [open $::env(REPORT_FILE) w]
set feeds {}
foreach sink $::env(SINKS) {
  set pin [get_pins $sink]
  puts $out [format "path %-2s %s arrival %.1f ps slew %.1f ps" $::env(CORNER) $sink [rise_midpoint $pin] \
    [get_property $pin slew_max_rise]]
  while {1} {
    set net [get_nets -of_objects $pin]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {$driver eq ""} {
      puts $out "  port [get_full_name [get_ports -of_objects $net]]"
      break
    }
    set cell [get_cells -of_objects $driver]
    set name [get_full_name $cell]
    set loads [get_pins -of_objects $net -filter "direction == input"]
    puts $out [format "  %-30s %-20s at %-14s out %6.1f ps slew %5.1f ps loads %2d wire %6.1f um" $name \
      [get_property $cell ref_name] [place $name] [rise_midpoint $driver] [get_property $driver slew_max_rise] \
      [llength $loads] [wire_length [get_full_name $net]]]
    if {$sink eq "u_solver/clk" && [string match ICG* [get_property $cell ref_name]]} {
      lappend feeds [get_full_name [get_nets -of_objects [get_pins -of_objects $cell -filter "name == CLK"]]]
    }
    set pin [get_pins -of_objects $cell -filter "direction == input && (name == A || name == CLK)"]
  }
}

# ROOT GATE'S NET
# What the tree builder balanced the solver's root gate against: every load of
# the net that clocks the gate.
foreach net $feeds {
  puts $out "loads of $net"
  foreach pin [get_pins -of_objects [get_nets $net] -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    puts $out [format "  %-52s %-20s at %-14s in %6.1f ps" [get_full_name $pin] [get_property $cell ref_name] \
      [place [get_full_name $cell]] [rise_midpoint $pin]]
  }
}
close $out
