# M5 POWER STRAPS
# No pin on the south or north edge stands under a core M5 strap, or within
# a track of one, so that its wire enters the core on its own track.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $micron}]
set die_height [expr {double([$die yMax]) / $micron}]
set track 0.048
set straps {}
foreach net {VDD_SR VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        continue
      }
      if {[[$wire getTechLayer] getName] eq "M5" && [$wire getDY] > [$wire getDX]} {
        lappend straps [list [expr {double([$wire xMin]) / $micron - $track}] [expr {double([$wire xMax]) / $micron + $track}]]
      }
    }
  }
}

proc under_strap {x} {
  foreach strap $::straps {
    if {$x > [lindex $strap 0] && $x < [lindex $strap 1]} {
      return 1
    }
  }
  return 0
}

# A row of pins along one edge, in the order given, from the first track at
# or after start and one every pitch after it. M5 tracks run at 0.012 +
# 0.048 k in x, M4 tracks at 0.012 + 0.048 k in y. Returns the last pin's
# place. With place 0 the row is only measured.
proc pin_row {edge names start pitch {place 1}} {
  set step [expr {round($pitch / $::track)}]
  set index [expr {int(ceil(($start - 0.012) / $::track - 1e-6))}]
  foreach name $names {
    set position [expr {0.012 + $index * $::track}]
    if {$edge in {south north}} {
      while {[under_strap $position]} {
        incr index
        set position [expr {0.012 + $index * $::track}]
      }
      set y [expr {$edge eq "south" ? 0.042 : $::die_height - 0.042}]
      if {$place} {
        place_pin -pin_name $name -layer M5 -location [list $position $y] -pin_size {0.024 0.084}
      }
    } elseif {$place} {
      set x [expr {$edge eq "west" ? 0.042 : $::die_width - 0.042}]
      place_pin -pin_name $name -layer M4 -location [list $x $position] -pin_size {0.084 0.024}
    }
    incr index $step
  }
  return [expr {0.012 + ($index - $step) * $::track}]
}

# A row centred on a point, once measured with the straps it steps over.
proc centred_row {edge names centre pitch} {
  set first [expr {$centre - ([llength $names] - 1) * $pitch / 2}]
  set last [pin_row $edge $names $first $pitch 0]
  set first [expr {$first - ($last - $first - ([llength $names] - 1) * $pitch) / 2}]
  return [list [on_track_pin $first] [pin_row $edge $names $first $pitch]]
}

proc on_track_pin {value} {
  return [expr {0.012 + ceil(($value - 0.012) / $::track - 1e-6) * $::track}]
}

proc bus {name first last} {
  set bits {}
  for {set bit $first} {$bit <= $last} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# SOUTH EDGE
# Each pair's two read buses (the MY regfile's chain west, lowest bit west)
# lie centred over the top's logic channel of that pair, at three tracks a
# pin. The read address and enable stand between the pairs, with clk among
# them over the top's root clock gate.
lassign [capture_places] capture channels
lassign [landscape_solver_origin] origin_x origin_y
set read_pitch 0.144
set middles {}
foreach channel $channels pair {0 1} {
  set middle [expr {([lindex $channel 0] + [lindex $channel 1]) / 2 - $origin_x}]
  lappend middles $middle
  set names [bus csi_rd_data [expr {128 * $pair}] [expr {128 * $pair + 127}]]
  lassign [centred_row south $names $middle $read_pitch] first last
  puts [format "csi_rd_data of chains %d and %d at x %.3f to %.3f um" [expr {2 * $pair}] [expr {2 * $pair + 1}] $first $last]
}
set control [concat [bus csi_rd_addr 0 2] csi_rd_en clk [bus csi_rd_addr 3 5]]
centred_row south $control [expr {([lindex $middles 0] + [lindex $middles 1]) / 2}] 0.576

# EAST EDGE
# Under the scan SRAM and the rows cut below it, toward the top's register
# column: the controls lowest, then scan, and the results highest, nearest
# the top's result register at the column's north end.
set east_pitch 0.24
set group_gap 0.96
set controls [concat rst_n job_start [bus cfg_d 0 2] [bus cfg_threshold 0 31]]
set scan [concat test_mode scan_en [bus scan_in 0 5] [bus scan_out 0 5]]
set results [concat [bus det_data 0 63] det_valid det_ready [bus phase 0 2]]
set last [pin_row east $controls 1.5 $east_pitch]
set last [pin_row east $scan [expr {$last + $group_gap}] $east_pitch]
set last [pin_row east $results [expr {$last + $group_gap}] $east_pitch]
set east_limit [expr {$ram_y - $side_halo - $row_height}]
if {$last > $east_limit} {
  error [format "the east pins reach %.3f um, past the scan SRAM's rows at %.3f um" $last $east_limit]
}
puts [format "east pins at y 1.5 to %.3f um" $last]
