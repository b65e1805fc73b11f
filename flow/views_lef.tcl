foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_db $::env(ODB_FILE)
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set supplies $::env(SUPPLY_NETS)
set strap_layers $::env(STRAP_LAYERS)

# ABSTRACT
set raw_file $::env(ABSTRACT_FILE)
write_abstract_lef -bloat_occupied_layers $raw_file

# SUPPLY STRAPS
# The abstract gives only the supplies' block pins, and VDD_SR has none in
# the final database, so each supply pin is rebuilt from the straps of its
# special net on the strap layers.
set straps {}
foreach name $supplies {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "no supply net $name"
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        continue
      }
      set layer [[$wire getTechLayer] getName]
      if {$layer ni $strap_layers} {
        continue
      }
      dict lappend straps $name $layer [format "%.3f %.3f %.3f %.3f" \
        [expr {[$wire xMin] / $micron}] [expr {[$wire yMin] / $micron}] \
        [expr {[$wire xMax] / $micron}] [expr {[$wire yMax] / $micron}]]
    }
  }
  if {![dict exists $straps $name]} {
    error "supply net $name has no strap on $strap_layers"
  }
}

proc supply_pin {name use shapes} {
  set lines [list "  PIN $name" "    DIRECTION INOUT ;" "    USE $use ;" "    PORT"]
  foreach {layer rect} $shapes {
    dict lappend by_layer $layer $rect
  }
  dict for {layer rects} $by_layer {
    lappend lines "      LAYER $layer ;"
    foreach rect $rects {
      lappend lines "        RECT  $rect ;"
    }
  }
  lappend lines "    END" "  END $name"
  return $lines
}

# REWRITE
# The abstract's own supply pins and the vias that only they use are left
# out. Signals are routed up to M7, so the obstructions on the strap layers
# are left out too, which opens only the gaps between straps.
set handle [open $raw_file]
set raw [split [read $handle] "\n"]
close $handle
set out {}
set skip ""
set in_obs 0
set obs_layer ""
foreach line $raw {
  if {$skip ne ""} {
    if {[regexp "^\\s*END $skip\\s*$" $line]} {
      set skip ""
    }
    continue
  }
  if {[regexp {^VIA (\S+)} $line -> via]} {
    set skip $via
    continue
  }
  if {[regexp {^\s*PIN (\S+)} $line -> pin] && $pin in $supplies} {
    set skip $pin
    continue
  }
  if {$line eq "" && [lindex $out end] eq ""} {
    continue
  }
  if {[regexp {^\s*OBS\s*$} $line]} {
    foreach name $supplies {
      set use [expr {[[$block findNet $name] getSigType] eq "GROUND" ? "GROUND" : "POWER"}]
      lappend out {*}[supply_pin $name $use [dict get $straps $name]]
    }
    set in_obs 1
  } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
    set in_obs 0
    set obs_layer ""
  } elseif {$in_obs} {
    regexp {^\s*LAYER (\S+)} $line -> obs_layer
    if {$obs_layer in $strap_layers} {
      continue
    }
  }
  lappend out $line
}
if {[lsearch -regexp $out {^\s*OBS\s*$}] < 0} {
  error "the abstract has no obstructions, ahead of which the supply pins go"
}
if {[regexp {\mVIA\M} [join $out "\n"]]} {
  error "the abstract still names a via after its supply pins were removed"
}

set handle [open $::env(LEF_FILE) w]
puts -nonewline $handle [join $out "\n"]
close $handle
foreach name $supplies {
  puts "$name: [expr {[llength [dict get $straps $name]] / 2}] straps on $strap_layers"
  if {[llength [[$block findNet $name] getBTerms]] == 0} {
    puts "note: lef: $name has no block pin in the final database, and its pin here comes from its straps as the others do"
  }
}
