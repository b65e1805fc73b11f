# Port reference of the top alone, for flat timing.
#
# In the top's own timing the solver is a macro, so the mean clock arrival
# that places the port budgets counts the top's registers only. Read flat,
# the same SDC would count the solver's registers too, which sit about
# 120 ps later, and move every port budget by that much. This session times
# the top as its sign-off does (the solver as its Liberty view) for one mode
# and corner, and writes the register that each clock's budgets refer to, for
# flat_timing.tcl to give the SDC as ::port_reference.
define_corners $::env(CORNER)
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
foreach lib [concat $::env(LIB_FILES) $::env(ADDITIONAL_LIBS) $::env(SOLVER_LIB)] {
  read_liberty $lib
}
read_verilog $::env(TOP_NETLIST)
link_design toa_top
read_spef $::env(TOP_SPEF)

set ::clock_tree_built 1
foreach sdc $::env(SDC_FILES) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

set reference {}
foreach clock {clk pclk} {
  set words [at_mean_arrival $clock]
  set at [lsearch -exact $words -reference_pin]
  if {$at < 0} {
    puts "flat reference: no reference register for $clock ($words)"
    exit 2
  }
  # The pin goes to the other session by its name.
  lset words [expr {$at + 1}] [get_full_name [lindex $words [expr {$at + 1}]]]
  dict set reference $clock $words
}
set out [open $::env(REFERENCE_FILE) w]
puts $out $reference
close $out
puts "flat reference $::env(MODE) $::env(CORNER): $reference"
