define_corners $::env(CORNER)
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
foreach lib [concat $::env(LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN_NAME)
read_spef $::env(SPEF_FILE)

proc stop {message} {
  puts "port budgets: $message"
  exit 2
}

# CONSTRAINTS
# The budgets are placed against the register nearest the mean arrival of the
# built tree, so the SDC is read with the clock tree taken as built and the
# parasitics already in. Every object query must find something, so that a
# renamed port stops the run instead of dropping its budget.
set ::clock_tree_built 1
set getters {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach getter $getters {
  rename $getter loose_$getter
  proc $getter {args} [string map [list GETTER $getter] {
    set found [loose_GETTER {*}$args]
    if {[llength $found] == 0 && "-quiet" ni $args} {
      error "constraint matches nothing: GETTER $args"
    }
    return $found
  }]
}
foreach sdc $::env(SDC_FILES) {
  if {[catch {read_sdc $sdc} message]} {
    stop "$sdc: $message"
  }
}
foreach getter $getters {
  rename $getter {}
  rename loose_$getter $getter
}
set_propagated_clock [all_clocks]

set mode $::env(MODE)
set corner $::env(CORNER)
set out [open $::env(REPORT_FILE) w]
puts $out "port budgets $::env(DESIGN_NAME) mode $mode corner $corner"

# GROUPS
# Every signal port stands in exactly one group, apart from those named as
# ungrouped (the clocks, and the resets and controls that have no budget).
set groups $::env(PORT_GROUPS)
set owner [dict create]
dict for {group patterns} $groups {
  foreach pattern $patterns {
    set ports [get_ports -quiet $pattern]
    if {[llength $ports] == 0} {
      stop "$pattern of group $group matches no port"
    }
    foreach port $ports {
      set name [get_full_name $port]
      if {[dict exists $owner $name] && [dict get $owner $name] ne $group} {
        stop "$name stands in groups [dict get $owner $name] and $group"
      }
      dict set owner $name $group
    }
  }
}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {![dict exists $owner $name] && $name ni $::env(PORT_UNGROUPED)} {
    stop "$name stands in no group"
  }
}
foreach name $::env(PORT_UNGROUPED) {
  if {[dict exists $owner $name]} {
    stop "$name is named ungrouped but stands in group [dict get $owner $name]"
  }
}

# REFERENCE
# The register that the budgets of each clock count from, with its rise
# arrival, against the mean of the midpoints over the level's own registers.
proc rise_arrival {pin clock} {
  with_output_to_variable text {report_arrival -digits 2 $pin}
  if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return [list $early $late]
  }
  return {}
}

if {[info commands at_mean_arrival] eq ""} {
  stop "the SDC gave no at_mean_arrival to find the reference registers"
}
foreach clock {clk pclk} {
  set words [at_mean_arrival $clock]
  set at [lsearch -exact $words -reference_pin]
  if {$at < 0} {
    stop "no reference register for $clock ($words)"
  }
  set reference [lindex $words [expr {$at + 1}]]
  set arrival [rise_arrival $reference $clock]
  if {$arrival eq ""} {
    stop "no rise arrival of $clock at [get_full_name $reference]"
  }
  set sum 0
  set count 0
  foreach pin [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match fake* $master] || [string match toa_* $master]} {
      continue
    }
    set pin_arrival [rise_arrival $pin $clock]
    if {$pin_arrival eq ""} {
      continue
    }
    set sum [expr {$sum + ([lindex $pin_arrival 0] + [lindex $pin_arrival 1]) / 2.0}]
    incr count
  }
  if {$count == 0} {
    stop "no register with a rise arrival of $clock"
  }
  lassign $arrival early late
  puts $out [format "reference %s %s %s pin %s early %.1f late %.1f mean %.1f registers %d" $mode $corner $clock \
    [get_full_name $reference] $early $late [expr {$sum / $count}] $count]
}

# SLACK
# Setup is read at the slow corner and hold at the fast one, both at any
# other. Paths are taken from a group's inputs and to its outputs, and a
# direction with no constrained path is written as untimed.
set checks {}
if {$corner ne "FF"} {
  lappend checks setup
}
if {$corner ne "SS"} {
  lappend checks hold
}

proc worst_path {path_delay direction ports} {
  if {[llength $ports] == 0} {
    return {}
  }
  set paths [find_timing_paths -path_delay $path_delay $direction $ports -group_path_count 100000 \
    -endpoint_path_count 1 -sort_by_slack]
  set worst {}
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set port [get_property $path [expr {$direction eq "-from" ? "startpoint" : "endpoint"}]]
      set worst [list $slack [get_full_name $port]]
    }
  }
  return $worst
}

foreach check $checks {
  set path_delay [expr {$check eq "setup" ? "max" : "min"}]
  dict for {group patterns} $groups {
    set ports [get_ports $patterns]
    set inputs [get_ports -quiet $patterns -filter "direction == input"]
    set outputs [get_ports -quiet $patterns -filter "direction == output"]
    set line [format "slack %s %s %s %s ports %d" $mode $corner $check $group [llength $ports]]
    foreach {direction flag found} [list in -from $inputs out -to $outputs] {
      set worst [worst_path $path_delay $flag $found]
      if {$worst eq ""} {
        append line [format " %s untimed" $direction]
      } else {
        append line [format " %s %.1f %s" $direction [lindex $worst 0] [lindex $worst 1]]
      }
    }
    puts $out $line
  }
}
puts $out "port budgets end"
close $out
