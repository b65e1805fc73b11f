define_corners $::env(CORNER)
foreach lib [concat $::env(LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}
read_verilog $::env(SOLVER_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design toa_top

# PARASITICS
read_spef $::env(TOP_SPEF)
read_spef -path u_solver $::env(SOLVER_SPEF)

# CONSTRAINTS
foreach sdc $::env(SDC_FILES) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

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
  with_output_to_variable worst { report_worst_slack -$path_delay -digits 1 }
  if {![regexp {worst slack \S+ (\S+)} $worst -> slack]} {
    puts "flat: no worst $check slack read from '$worst'"
    exit 2
  }
  set verdict ok
  if {$slack < 0} {
    set verdict FAIL
    set failed 1
  }
  puts [format "flat %-5s %-5s %-2s worst slack %8.1f ps %s" $check $mode $corner $slack $verdict]
}

if {$failed} {
  exit 1
}
