define_corners $::env(CORNER)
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
# A placed top has no clock tree yet, so its clocks are then taken as ideal
# (CLOCKS=ideal), the solver's tree included.
set propagated [expr {$::env(CLOCKS) eq "propagated"}]
set ::clock_tree_built $propagated
# The port budgets refer to the register that the top's own timing takes
# (flat_reference.tcl), not to the mean of both levels' registers.
if {[info exists ::env(REFERENCE_FILE)]} {
  set text [open $::env(REFERENCE_FILE)]
  set ::port_reference [string trim [read $text]]
  close $text
  if {![dict exists $::port_reference clk] || ![dict exists $::port_reference pclk]} {
    puts "flat: no port reference of clk and pclk in $::env(REFERENCE_FILE)"
    exit 2
  }
}
foreach sdc $::env(SDC_FILES) {
  read_sdc $sdc
}
if {$propagated} {
  set_propagated_clock [all_clocks]
}

# SLACK
# Setup is judged at the slow corner and hold at the fast one, both at the typical one.
set corner $::env(CORNER)
set mode $::env(MODE)
set judged {}
if {$corner in {SS TT}} {
  lappend judged setup
}
if {$corner in {FF TT}} {
  lappend judged hold
}

set failed 0
foreach check $judged {
  set path_delay [expr {$check eq "setup" ? "max" : "min"}]
  report_checks -path_delay $path_delay -group_path_count 5 -format end -digits 1
  report_checks -path_delay $path_delay -fields {slew cap fanout} -digits 1
  set worst_file [file rootname $::env(REPORT)].$check.slack
  report_worst_slack -$path_delay -digits 1 > $worst_file
  set text [open $worst_file]
  set worst [read $text]
  close $text
  if {![regexp {worst slack \S+ (\S+)} $worst -> slack]} {
    puts "flat: no worst $check slack read from '$worst'"
    exit 2
  }
  set verdict ok
  if {$slack < 0} {
    set verdict FAIL
    set failed 1
  }
  puts [format "flat %-5s %-5s %-2s %-10s worst slack %8.1f ps %s" $check $mode $corner $::env(CLOCKS) $slack $verdict]
}

# CAPTURE SRAM ROUND TRIP
# The legs of the solver's reads of the capture SRAMs, reported apart because
# the read port's clock gate moves time between them: the address and read
# enable into the SRAMs, the enable into the read gate, and the read data into
# the solver. In the off mode the solver is isolated, and shift has its own
# clock, so the legs are read in the functional mode only.
# The SRAMs of each level must be exactly those that the variant names.
proc expect_srams {level srams expected} {
  set found {}
  foreach sram $srams {
    lappend found [get_full_name $sram]
  }
  if {[lsort $found] ne [lsort $expected]} {
    puts "flat: [llength $found] $level SRAMs found, [llength $expected] expected"
    foreach name [lsort $found] {
      if {$name ni $expected} {
        puts "flat: $name is not one of the variant's $level SRAMs"
      }
    }
    foreach name [lsort $expected] {
      if {$name ni $found} {
        puts "flat: no $level SRAM $name"
      }
    }
    exit 2
  }
}

set capture {}
set solver_srams {}
foreach sram [get_cells -quiet -hierarchical -filter "is_memory"] {
  if {[string match u_solver/* [get_full_name $sram]]} {
    lappend solver_srams $sram
  } else {
    lappend capture $sram
  }
}
expect_srams capture $capture $::env(TOP_SRAMS)
set legs [dict create \
  address [get_pins -of_objects $capture -filter "direction == input && name =~ raddr_in*"] \
  read_enable [get_pins -of_objects $capture -filter "direction == input && name == ren_in"] \
  read_data [get_pins -of_objects $capture -filter "direction == output && name =~ rdata_out*"]]
# A clock gate whose output reaches a capture SRAM's read clock is the read
# gate, and its enable is a leg of its own. Where each SRAM's wrapper holds
# gates of its own behind it, their enables are a further leg, and the read
# gate is the one in front of them.
set wrappers {}
foreach sram $capture {
  set name [get_full_name $sram]
  lappend wrappers [string range $name 0 [string last . $name]]
}
set gates [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"]
set cut_gates {}
foreach gate $gates {
  foreach wrapper $wrappers {
    if {[string first $wrapper [get_full_name $gate]] == 0} {
      lappend cut_gates $gate
      break
    }
  }
}
set read_clocks [get_pins -of_objects $capture -filter "name == rclk"]
proc reaches {gate pins} {
  set reached {}
  foreach pin [get_fanout -from [get_pins -of_objects $gate -filter "name == GCLK"] -flat] {
    lappend reached [get_full_name $pin]
  }
  foreach pin $pins {
    if {[get_full_name $pin] in $reached} {
      return 1
    }
  }
  return 0
}
set cut_read_gates {}
foreach gate $cut_gates {
  if {[reaches $gate $read_clocks]} {
    lappend cut_read_gates $gate
  }
}
set cut_gate_clocks [get_pins -quiet -of_objects $cut_read_gates -filter "name == CLK"]
foreach gate $gates {
  if {$gate ni $cut_gates && [reaches $gate [concat $read_clocks $cut_gate_clocks]]} {
    dict set legs read_gate [get_pins -of_objects $gate -filter "name == ENA"]
  }
}
if {![dict exists $legs read_gate]} {
  dict set legs read_gate {}
}
if {[llength $cut_gates]} {
  dict set legs read_cut_gate [get_pins -quiet -of_objects $cut_read_gates -filter "name == ENA"]
}
foreach check [expr {$mode eq "func" ? $judged : {}}] {
  set path_delay [expr {$check eq "setup" ? "max" : "min"}]
  dict for {leg pins} $legs {
    if {[llength $pins] == 0} {
      puts "flat: no pins of the $leg leg"
      exit 2
    }
    set through [expr {$leg eq "read_data" ? "-through" : "-to"}]
    set path [find_timing_paths -path_delay $path_delay $through $pins]
    if {[llength $path] == 0} {
      puts "flat: no $check path of the $leg leg"
      exit 2
    }
    puts [format "flat leg   %-5s %-5s %-2s %-11s worst slack %8.1f ps" $check $mode $corner $leg [get_property $path slack]]
  }
}
# SOLVER SRAMS AND RESULT
# The solver's own SRAM paths, whose clock comes through the solver's pin, and
# the result path from the solver's outputs into the top, in the functional
# mode only.
expect_srams solver $solver_srams [lmap name $::env(SOLVER_SRAMS) {string cat u_solver/ $name}]
set groups [dict create \
  solver_sram_out [list -from $solver_srams] \
  solver_sram_in [list -to $solver_srams] \
  result [list -through [get_pins {u_solver/det_valid u_solver/det_data*}]]]
foreach check [expr {$mode eq "func" ? $judged : {}}] {
  set path_delay [expr {$check eq "setup" ? "max" : "min"}]
  dict for {group selection} $groups {
    set path [find_timing_paths -path_delay $path_delay {*}$selection]
    if {[llength $path] == 0} {
      puts "flat: no $check path of the $group group"
      exit 2
    }
    puts [format "flat group %-5s %-5s %-2s %-15s worst slack %8.1f ps %s -> %s" $check $mode $corner $group \
      [get_property $path slack] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}

foreach pin [expr {$mode eq "func" ? [get_pins -of_objects $capture -filter "name == rclk || name == wclk"] : {}}] {
  with_output_to_variable text {report_arrival -digits 1 $pin}
  if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    puts [format "flat clock %-5s %-2s %-40s %8.1f %8.1f ps" $mode $corner [get_full_name $pin] $early $late]
  }
}

if {$failed} {
  exit 1
}
