set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]

set_propagated_clock [all_clocks]
read_spef $::env(SPEF_FILE)

# MODE
# The timer's activity ignores case analysis, so that every input would sit
# at a duty of 0.5, scan_en and test_mode included. The ports that the SDC
# holds get their value as a fixed level instead, and the timer carries it to
# the scan and clock gate pins, whose leakage depends on it.
set held {}
foreach port [get_ports *] {
  set value [sta::pin_case_logic_value [sta::find_pin [get_full_name $port]]]
  if {$value in {0 1}} {
    set_power_activity -input_ports $port -density 0 -duty $value
    lappend held "[get_full_name $port]=$value"
  }
}

# LEAKAGE BY RAIL
# Each instance is counted on the net of its power pin, as the final database
# connects it. Standard cells and SRAMs take the timer's leakage at this
# corner, from the state probabilities that it propagates. A hardened block
# is only named here: its timing view carries no leakage, and its own report
# gives its figure.
set scene [sta::cmd_scene]
set kinds {standard memory}
set blocks {}
set physical 0
foreach cell [get_cells *] {
  set inst [sta::sta_to_db_inst $cell]
  set name [$inst getName]
  set rails {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "POWER" && [$iterm getNet] ne "NULL"} {
      lappend rails [[$iterm getNet] getName]
    }
  }
  set rails [lsort -unique $rails]
  lassign [sta::instance_power $cell $scene] internal switching leakage
  set lib_cell [get_property $cell liberty_cell]
  if {$lib_cell eq "NULL"} {
    incr physical
    continue
  }
  if {[llength $rails] != 1} {
    error "$name ([get_property $lib_cell name]) has [llength $rails] power nets: $rails"
  }
  set rail [lindex $rails 0]
  if {[get_property $lib_cell is_macro] && ![get_property $lib_cell is_memory]} {
    if {$leakage != 0.0} {
      error "$name ([get_property $lib_cell name]) already has leakage in its view, which would be counted twice"
    }
    lappend blocks $rail $name [get_property $lib_cell name]
    continue
  }
  set kind [expr {[get_property $lib_cell is_memory] ? "memory" : "standard"}]
  if {![info exists watts($rail,$kind)]} {
    foreach other $kinds {
      set watts($rail,$other) 0.0
      set count($rail,$other) 0
    }
    lappend used_rails $rail
  }
  set watts($rail,$kind) [expr {$watts($rail,$kind) + $leakage}]
  incr count($rail,$kind)
}

# The sum by instance must be the design's own figure, so that no cell is lost.
set design_leakage [lindex [sta::design_power $scene] 2]
set summed 0.0
foreach rail $used_rails {
  foreach kind $kinds {
    set summed [expr {$summed + $watts($rail,$kind)}]
  }
}
if {abs($summed - $design_leakage) > 1e-6 * $design_leakage} {
  error "leakage by instance $summed W against the design's $design_leakage W"
}

# REPORT
set report [open $::env(REPORT_FILE).new w]
puts $report "design $::env(DESIGN_NAME)"
puts $report "run $::env(RUN_NAME)"
puts $report "corner $::env(CORNER)"
puts $report "sdc [file tail $::env(SDC_FILE)]"
puts $report "held [join $held]"
foreach rail $used_rails {
  foreach kind $kinds {
    puts $report [format "leakage %s %s %d %.6e" $rail $kind $count($rail,$kind) $watts($rail,$kind)]
  }
}
foreach {rail name master} $blocks {
  puts $report "block $rail $name $master"
}
puts $report "without_liberty $physical"
puts $report [format "design_leakage %.6e" $design_leakage]
close $report
file rename -force $::env(REPORT_FILE).new $::env(REPORT_FILE)
