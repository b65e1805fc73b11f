# Every endpoint timed, no unclocked register, no loop.
proc check_constrained {} {
  tee -quiet -variable report {
    check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
  }
  # A spare register's clock stays on its cluster's tie cell until an ECO
  # uses it, so those pins are the one kind of unclocked pin allowed.
  set sections {}
  foreach line [split $report \n] {
    if {[string trim $line] eq ""} {
      continue
    }
    if {[string match " *" $line]} {
      lset sections end 1 [concat [lindex $sections end 1] [list $line]]
    } else {
      lappend sections [list $line {}]
    }
  }
  set left {}
  foreach section $sections {
    lassign $section heading pins
    set others [lsearch -all -inline -not -regexp $pins {^\s+spare_[0-9]+_dff/CLK$}]
    if {[llength $pins] > 0 && [llength $others] == 0 && [string match "*unclocked register/latch pins*" $heading]} {
      continue
    }
    lappend left $heading {*}$pins
  }
  if {[llength $left] > 0} {
    puts [join $left \n]
    error "timing setup is not clean"
  }
}

# Macros placed and fixed, inside the core, R0 or MY, on the site grid,
# and clear of each other.
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set step [[[lindex [$block getRows] 0] getSite] getWidth]
  set boxes {}
  set faults 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      puts "macro $name is not fixed ([$inst getPlacementStatus])"
      incr faults
    }
    if {[$inst getOrient] ni {R0 MY}} {
      puts "macro $name has orientation [$inst getOrient]"
      incr faults
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      puts "macro $name lies outside the core"
      incr faults
    }
    if {([$box xMin] - [$core xMin]) % $step != 0} {
      puts "macro $name is off the site grid"
      incr faults
    }
    foreach {other other_rect} $boxes {
      lassign $rect x1 y1 x2 y2
      lassign $other_rect u1 v1 u2 v2
      if {$x1 < $u2 && $u1 < $x2 && $y1 < $v2 && $v1 < $y2} {
        puts "macro $name overlaps $other"
        incr faults
      }
    }
    lappend boxes $name $rect
  }
  if {$boxes eq ""} {
    error "no macro found"
  }
  if {$faults > 0} {
    error "$faults macro faults"
  }
}

# Every supply pin on a supply net, and each supply net one connected grid.
proc check_supplies {nets args} {
  set block [ord::get_db_block]
  set faults 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getName] ni $nets} {
        if {$faults < 20} {
          puts "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on [join $nets { or }]"
        }
        incr faults
      }
    }
  }
  if {$faults > 0} {
    error "$faults unconnected supply pins"
  }
  # A net without pins is fed from the bumps above it at integration.
  foreach net $nets {
    set options $args
    if {[llength [[$block findNet $net] getBTerms]] == 0} {
      lappend options -dont_require_terminals
    }
    check_power_grid -net $net {*}$options
  }
}

# Every signal port must have a pin shape.
proc check_pins_placed {} {
  set missing {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} {
      continue
    }
    set shapes 0
    foreach bpin [$bterm getBPins] {
      incr shapes [llength [$bpin getBoxes]]
    }
    if {$shapes == 0} {
      lappend missing [$bterm getName]
    }
  }
  if {[llength $missing]} {
    error "ports without a pin: [lrange $missing 0 9]"
  }
  puts "pins placed: [llength [[ord::get_db_block] getBTerms]] ports"
}

# M5 to M6 vias where an M5 strap ends inside an M6 strap of its own net. The
# via fills only the overlap, so its M6 cap meets the strap's edge, and the
# DRC deck flagged the bend that this leaves at a capture cut's top in the
# memory derivative. Returns {via net x y}.
proc strap_end_vias {} {
  set block [ord::get_db_block]
  set found {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    set vertical {}
    set horizontal {}
    set vias {}
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia]} {
          set via [$wire getTechVia]
          if {$via eq "NULL"} {
            set via [$wire getBlockVia]
          }
          if {$via ne "NULL" && [[$via getBottomLayer] getName] eq "M5" && [[$via getTopLayer] getName] eq "M6"} {
            lappend vias $wire
          }
          continue
        }
        set layer [[$wire getTechLayer] getName]
        if {$layer eq "M5" && [$wire getDY] > [$wire getDX]} {
          lappend vertical [list [$wire xMin] [$wire xMax] [$wire yMin] [$wire yMax]]
        } elseif {$layer eq "M6" && [$wire getDX] > [$wire getDY]} {
          lappend horizontal [list [$wire xMin] [$wire xMax] [$wire yMin] [$wire yMax]]
        }
      }
    }
    foreach strap $vertical {
      lassign $strap x1 x2 y1 y2
      foreach end [list $y1 $y2] {
        foreach across $horizontal {
          lassign $across h1 h2 b t
          if {$x1 < $h1 || $x2 > $h2 || $end <= $b || $end >= $t} {
            continue
          }
          foreach via $vias {
            lassign [$via getViaXY] x y
            if {$x >= $x1 && $x <= $x2 && $y >= $b && $y <= $t} {
              lappend found [list $via [$net getName] $x $y]
            }
          }
        }
      }
    }
  }
  return $found
}

# The memory derivative's floorplans leave none of those vias.
proc check_strap_ends {} {
  set found [strap_end_vias]
  if {[llength $found]} {
    set places [lmap entry [lrange $found 0 5] {
      lassign $entry via net x y
      format "%s at (%.3f, %.3f)" $net [expr {$x / 1000.0}] [expr {$y / 1000.0}]
    }]
    error "[llength $found] M5 to M6 vias where an M5 strap ends inside an M6 strap: $places"
  }
  puts "strap ends: no via where an M5 strap ends inside an M6 strap"
}
