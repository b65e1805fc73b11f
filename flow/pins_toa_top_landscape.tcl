# PIN SLOTS
# Pins stand four tracks apart, on M5 on the south and north edges and on M4
# on the east and west edges, clear of the grid's straps that end there.
set pin_step 0.192
set solver_inst [$block findInst $solver]

proc strap_spans {layer_name} {
  global block
  set spans {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia] && [[$wire getTechLayer] getName] eq $layer_name} {
          lappend spans [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
        }
      }
    }
  }
  return $spans
}
set spans(M4) [strap_spans M4]
set spans(M5) [strap_spans M5]

proc slot_free {edge position} {
  global spans micron width height
  set layer [expr {$edge in {south north} ? "M5" : "M4"}]
  set at [expr {round($position * $micron)}]
  set clear [expr {round(0.06 * $micron)}]
  set reach [expr {round(3.0 * $micron)}]
  foreach span $spans($layer) {
    lassign $span x1 y1 x2 y2
    switch $edge {
      south {set near [expr {$y1 < $reach}]; set low $x1; set high $x2}
      north {set near [expr {$y2 > round($height * $micron) - $reach}]; set low $x1; set high $x2}
      west {set near [expr {$x1 < $reach}]; set low $y1; set high $y2}
      east {set near [expr {$x2 > round($width * $micron) - $reach}]; set low $y1; set high $y2}
    }
    if {$near && $at > $low - $clear && $at < $high + $clear} {
      return 0
    }
  }
  return 1
}

proc on_track {value} {
  return [expr {0.012 + round(($value - 0.012) / 0.048) * 0.048}]
}

# Places the pins in order from start along the edge, one free slot each,
# toward +1 (east or north) or -1. Returns the last pin's place.
proc place_run {names edge start direction {step ""}} {
  global pin_step width height
  if {$step eq ""} {
    set step $pin_step
  }
  set position [on_track $start]
  foreach name $names {
    while {![slot_free $edge $position]} {
      set position [expr {$position + $direction * 0.048}]
    }
    switch $edge {
      south {place_pin -pin_name $name -layer M5 -location [list $position 0.042] -pin_size {0.024 0.084}}
      north {place_pin -pin_name $name -layer M5 -location [list $position [expr {$height - 0.042}]] -pin_size {0.024 0.084}}
      west {place_pin -pin_name $name -layer M4 -location [list 0.042 $position] -pin_size {0.084 0.024}}
      east {place_pin -pin_name $name -layer M4 -location [list [expr {$width - 0.042}] $position] -pin_size {0.084 0.024}}
    }
    set last $position
    set position [on_track [expr {$position + $direction * $step}]]
  }
  return $last
}

proc place_centred {names edge centre {step ""}} {
  global pin_step
  if {$step eq ""} {
    set step $pin_step
  }
  return [place_run $names $edge [expr {$centre - ([llength $names] - 1) * $step / 2}] 1 $step]
}

proc bits {name msb {lsb 0}} {
  set names {}
  for {set bit $lsb} {$bit <= $msb} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

# Centre of a solver pin along its edge, in um.
proc solver_pin_at {pin axis} {
  global solver_inst micron
  set box [[$solver_inst findITerm $pin] getBBox]
  if {$axis eq "x"} {
    return [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
  }
  return [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
}

# CSI
# Each pair's 48 CSI bits (the MY regfile's chain west) enter under its
# logic channel, and the controls, clk and rst_n between the pairs, under
# the solver's clk pin.
foreach channel $channels pair {0 1} {
  set names [concat [bits csi_data [expr {48 * $pair + 23}] [expr {48 * $pair}]] \
    [bits csi_data [expr {48 * $pair + 47}] [expr {48 * $pair + 24}]]]
  place_centred $names south [expr {([lindex $channel 0] + [lindex $channel 1]) / 2}]
}
place_centred {csi_valid csi_first clk rst_n csi_ready} south [solver_pin_at clk x]

# RESULTS
# On the north edge over the register column, three tracks apart, with the
# interrupt last.
set column_centre [expr {($solver_x + $solver_width + $block_gap + $core_east) / 2}]
set last [place_centred [concat res_valid res_ready [bits res_data 63] res_irq] north $column_centre 0.144]
if {$last > $width - $top_margin} {
  error [format "the result pins reach %.3f um, past the core" $last]
}

# SCAN, APB AND PMIC
# Scan level with the solver's scan pins, the bus and the PMIC handshake
# below it, toward the registers.
set scan_sum 0.0
set scan_pins [concat test_mode scan_en [bits scan_in 5] [bits scan_out 5]]
foreach name $scan_pins {
  set scan_sum [expr {$scan_sum + [solver_pin_at $name y]}]
}
set scan [concat test_mode scan_en [bits scan_in 7] [bits scan_out 7]]
set scan_bottom [expr {$scan_sum / [llength $scan_pins] - ([llength $scan] - 1) * $pin_step / 2}]
place_run $scan east $scan_bottom 1
place_run [concat pclk presetn psel penable pwrite pready pslverr [bits paddr 11] [bits pwdata 31] \
  [bits prdata 31] pmic_req pmic_ack] east [expr {$scan_bottom - 4 * $pin_step}] -1
