set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
set_propagated_clock [all_clocks]
read_spef $::env(SPEF_FILE)

set report $::env(REPORT_FILE)
report_worst_slack -max > $report
report_worst_slack -min >> $report
report_tns >> $report
report_tns -min >> $report
report_clock_skew >> $report
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -format end >> $report
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -format end >> $report
report_checks -path_delay max -format full_clock_expanded >> $report
report_checks -path_delay min -format full_clock_expanded >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# CLOCK ARRIVALS
# Rise arrival at each macro clock pin and each clock gate, against the
# registers of each unit, midway between early and late.
proc rise_arrival {pin} {
  with_output_to_variable text {report_arrival -digits 2 $pin}
  if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2}]
  }
  return ""
}

set out [open $::env(REPORT_FILE) a]
puts $out "\nClock arrivals (ps)"
foreach pin [get_pins -quiet -hierarchical {*/rclk */wclk */clk */CLK}] {
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  if {[string match fake* $master] || [string match toa_* $master] || [string match ICG* $master]} {
    # A spare clock gate has its clock on a tie cell and no arrival.
    set time [rise_arrival $pin]
    if {$time ne ""} {
      puts $out [format "%-40s %-20s %8.1f" [get_full_name $pin] $master $time]
    } elseif {![string match spare_* [get_full_name $cell]]} {
      error "no clock arrival at [get_full_name $pin]"
    }
  }
}
array set sum {}
array set count {}
array set low {}
array set high {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[string match fake* [get_property $cell ref_name]]} {
    continue
  }
  set unit [lindex [split [get_full_name $cell] .] 0]
  set time [rise_arrival $pin]
  if {$time eq ""} {
    continue
  }
  set sum($unit) [expr {[info exists sum($unit)] ? $sum($unit) + $time : $time}]
  incr count($unit)
  set low($unit) [expr {[info exists low($unit)] ? min($low($unit), $time) : $time}]
  set high($unit) [expr {[info exists high($unit)] ? max($high($unit), $time) : $time}]
}
puts $out [format "%-24s %8s %8s %8s %8s" unit registers mean min max]
foreach unit [lsort [array names count]] {
  puts $out [format "%-24s %8d %8.1f %8.1f %8.1f" $unit $count($unit) [expr {$sum($unit) / $count($unit)}] $low($unit) $high($unit)]
}
close $out
