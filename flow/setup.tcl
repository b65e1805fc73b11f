# LIBRARIES
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
# From the clock tree on, hold is repaired at the fast corner beside setup at
# the slow one.
if {[info exists ::env(FAST_LIB_FILES)]} {
  define_corners SS FF
  foreach lib [concat $::env(LIB_FILES) $::env(ADDITIONAL_LIBS)] {
    read_liberty -corner SS $lib
  }
  foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner FF $lib
  }
} else {
  foreach lib [concat $::env(LIB_FILES) $::env(ADDITIONAL_LIBS)] {
    read_liberty $lib
  }
}

# DESIGN
if {[info exists ::env(ODB_FILE)]} {
  read_db $::env(ODB_FILE)
} else {
  read_verilog $::env(NETLIST)
  link_design $::env(DESIGN_NAME)
}

# CONSTRAINTS
# Every object query in the SDC must find something, so that a constraint
# whose target was renamed stops the flow instead of silently vanishing.
proc read_constraints {sdc} {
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
  set failed [catch {read_sdc $sdc} message]
  foreach getter $getters {
    rename $getter {}
    rename loose_$getter $getter
  }
  if {$failed} {
    error "$sdc: $message"
  }
}

read_constraints $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
