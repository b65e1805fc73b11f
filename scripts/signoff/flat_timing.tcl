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

if {$failed} {
  exit 1
}
