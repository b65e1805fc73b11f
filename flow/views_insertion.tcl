set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]

set_propagated_clock [all_clocks]
read_spef $::env(SPEF_FILE)

# ARRIVALS
# Rise arrival of a pin, early and late, from its clock port.
proc rise_arrival {pin clock} {
  with_output_to_variable text {report_arrival -digits 2 $pin}
  if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return [list $early $late]
  }
  return {}
}

proc register_arrivals {clock} {
  set early_min ""
  set late_max ""
  set sum 0
  set count 0
  foreach pin [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match fake* $master] || [string match toa_* $master]} {
      continue
    }
    set arrival [rise_arrival $pin $clock]
    if {$arrival eq ""} {
      puts "insertion: no rise arrival of $clock at [get_full_name $pin]"
      exit 2
    }
    lassign $arrival early late
    set early_min [expr {$early_min eq "" ? $early : min($early_min, $early)}]
    set late_max [expr {$late_max eq "" ? $late : max($late_max, $late)}]
    set sum [expr {$sum + ($early + $late) / 2.0}]
    incr count
  }
  if {$count == 0} {
    puts "insertion: no register on $clock"
    exit 2
  }
  return [list $count $early_min [expr {$sum / $count}] $late_max]
}

# The figures are given with the SDC's derates and without them.
set corner $::env(CORNER)
set out [open $::env(REPORT_FILE) w]
foreach derates {with without} {
  if {$derates eq "without"} {
    unset_timing_derate
  }
  foreach clock {clk pclk} {
    lassign [register_arrivals $clock] count low mean high
    puts $out [format "insertion %-2s %-4s %-7s derates registers %4d min %6.1f mean %6.1f max %6.1f ps" \
      $corner $clock $derates $count $low $mean $high]
  }
}

# MACROS AND GATES
# Midpoints without derates at the SRAM clock pins, the solver's clock pin and
# every clock gate.
foreach pin [get_pins -hierarchical {*/rclk */wclk */clk */CLK}] {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match fake* $master] || [string match toa_* $master] || [string match ICG* $master]} {
    set arrival [rise_arrival $pin clk]
    if {$arrival eq ""} {
      continue
    }
    lassign $arrival early late
    puts $out [format "insertion %-2s pin  %-52s %-20s %6.1f ps" $corner [get_full_name $pin] $master \
      [expr {($early + $late) / 2.0}]]
  }
}
close $out
