foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
foreach lib [concat $::env(LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}
read_def $::env(DEF_FILE)
read_spef $::env(SPEF_FILE)

# PEAK ACTIVITY
read_vcd -scope $::env(VCD_SCOPE) $::env(VCD_FILE)
# A peak simulated on the RTL also needs the activity of each register by name.
if {$::env(ACTIVITY_FILE) ne ""} {
  set prefix $::env(ACTIVITY_PREFIX)
  set text [open $::env(ACTIVITY_FILE)]
  set applied 0
  while {[gets $text line] >= 0} {
    lassign [split $line "\t"] name kind density duty
    # Cells of a hardened block below this level are not in its layout.
    if {![string match $prefix* $name]} {
      continue
    }
    set name [string range $name [string length $prefix] end]
    if {[string first / $name] >= 0} {
      continue
    }
    set cell [get_cells -quiet $name]
    if {[llength $cell] != 1} {
      puts "ir: $name of the activity file is not in the layout"
      exit 2
    }
    if {$kind eq "GCLK"} {
      set pin [get_pins -of_objects $cell -filter "name == GCLK"]
    } else {
      set pin [get_pins -of_objects $cell -filter "direction == output"]
      if {[get_property $pin name] eq "QN"} {
        set duty [expr {1.0 - $duty}]
      }
    }
    set_power_activity -pins $pin -density $density -duty $duty
    incr applied
  }
  close $text
  puts "ir: RTL activity on $applied register and clock gate outputs"
}

# SRAM POWER
# An SRAM whose clock toggles in the window is active and draws the
# specification's 4 mW. One whose clocks stand still draws its model's leakage.
# The clock pins are read before the constraints, because once a clock is
# defined the timer gives an ungated clock pin the clock's own activity instead
# of the dump's.
set srams [get_cells -quiet -filter is_memory *]
if {[llength $srams] == 0} {
  puts "ir: no SRAM in $::env(DEF_FILE)"
  exit 2
}
with_output_to_variable text { report_power -instances $srams -digits 6 }
foreach line [split $text "\n"] {
  if {[regexp {^\s*\S+\s+\S+\s+([0-9.eE+-]+)\s+\S+\s+(\S+)$} $line -> watts name]} {
    set leakage($name) $watts
  }
}
if {![string is double -strict $::env(WINDOW_NS)] || $::env(WINDOW_NS) <= 0} {
  puts "ir: no length for the window ($::env(WINDOW_NS) ns)"
  exit 2
}
set window_s [expr {$::env(WINDOW_NS) * 1e-9}]
foreach sram $srams {
  set name [get_full_name $sram]
  set clock_pins [get_pins -quiet -of_objects $sram -filter is_clock]
  if {[llength $clock_pins] == 0 || ![info exists leakage($name)]} {
    puts "ir: $name has no clock pin or no leakage in its model"
    exit 2
  }
  set toggles 0
  set counts {}
  foreach pin $clock_pins {
    lassign [get_property $pin activity] density duty origin
    if {$origin ne "vcd"} {
      puts "ir: [get_full_name $pin] has no activity in $::env(VCD_FILE) ($origin)"
      exit 2
    }
    set count [expr {round($density * $window_s)}]
    lappend counts "[get_property $pin lib_pin_name] $count"
    incr toggles $count
  }
  if {$toggles > 0} {
    set watts $::env(SRAM_ACTIVE_W)
    set state active
  } else {
    set watts $leakage($name)
    set state "clock still, leakage"
  }
  set_pdnsim_inst_power -inst $name -power $watts
  puts [format "ir sram %-10s %-20s %-22s %6.3f mW %s" $::env(LEVEL) $name [join $counts ", "] [expr {$watts * 1e3}] $state]
}

read_sdc $::env(SDC_FILE)

# BLOCK LOAD
# A hardened block draws its own peak, SRAMs included, at the joints where its
# own run drew that current from its pins, each joint a small load on the pin
# layer. Its pin shapes become wires of the rail. As pins of one instance they
# would hang on one node at its centre, which ties them all together and lets
# the top's grid, not the block, decide where the current enters.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set load_nets {}
foreach {instance watts} $::env(BLOCK_POWER) {
  foreach {net joints} $::env(JOINTS_$instance) {
    if {$net ni $load_nets} {
      lappend load_nets $net
    }
  }
}
if {$load_nets ne ""} {
  set lef [open $::env(OUT_DIR)/$::env(LEVEL)_loads.lef w]
  puts $lef "VERSION 5.8 ;"
  foreach net $load_nets {
    set use [expr {[[$block findNet $net] getSigType] eq "GROUND" ? "GROUND" : "POWER"}]
    puts $lef "MACRO LOAD_$net\n  CLASS BLOCK ;\n  SIZE 0.054 BY 0.054 ;\n  PIN $net\n    USE $use ;"
    puts $lef "    PORT\n      LAYER $::env(JOINT_LAYER) ;\n        RECT 0 0 0.054 0.054 ;\n    END\n  END $net\nEND LOAD_$net"
  }
  puts $lef "END LIBRARY"
  close $lef
  read_lef $::env(OUT_DIR)/$::env(LEVEL)_loads.lef
}

foreach {instance watts} $::env(BLOCK_POWER) {
  set inst [$block findInst $instance]
  if {$inst eq "NULL" || [$inst getOrient] ne "R0"} {
    puts "ir: $instance is not placed unrotated in $::env(DEF_FILE)"
    exit 2
  }
  lassign [$inst getLocation] x0 y0
  foreach {net joints} $::env(JOINTS_$instance) {
    set rail [$block findNet $net]
    set iterm [$inst findITerm $net]
    if {$iterm eq "NULL" || [$iterm getNet] ne $rail} {
      puts "ir: $instance has no pin on $net"
      exit 2
    }

    # Pin shapes as wires
    set wire [odb::dbSWire_create $rail ROUTED]
    set shapes {}
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne $::env(JOINT_LAYER)} {
          puts "ir: pin $net of $instance has a shape off $::env(JOINT_LAYER)"
          exit 2
        }
        set shape [list [expr {[$box xMin] + $x0}] [expr {[$box yMin] + $y0}] [expr {[$box xMax] + $x0}] [expr {[$box yMax] + $y0}]]
        odb::dbSBox_create $wire [$box getTechLayer] {*}$shape STRIPE
        lappend shapes $shape
      }
    }
    $iterm disconnect
    set_pdnsim_inst_power -inst $instance -power 0

    # Joint loads
    if {[catch {open $joints} text]} {
      puts "ir: no joints of $instance on $net: $text"
      exit 2
    }
    gets $text
    set master [[ord::get_db] findMaster LOAD_$net]
    set half [expr {round(0.027 * $micron)}]
    set count 0
    set total 0.0
    while {[gets $text line] >= 0} {
      lassign [split $line ,] layer x y amps
      if {$layer ne $::env(JOINT_LAYER) || ![string is double -strict $x] || ![string is double -strict $y]
          || ![string is double -strict $amps] || $amps < 0} {
        puts "ir: unparsed line of $joints: $line"
        exit 2
      }
      set cx [expr {round($x * $micron) + $x0}]
      set cy [expr {round($y * $micron) + $y0}]
      set landed 0
      foreach shape $shapes {
        lassign $shape xl yl xh yh
        set landed [expr {$landed || ($cx >= $xl && $cx <= $xh && $cy >= $yl && $cy <= $yh)}]
      }
      if {!$landed} {
        puts "ir: joint ($x, $y) of $joints lies on no pin of $instance"
        exit 2
      }
      set load [odb::dbInst_create $block $master ${instance}_joint_${net}_$count]
      $load setLocation [expr {$cx - $half}] [expr {$cy - $half}]
      $load setPlacementStatus PLACED
      [$load findITerm $net] connect $rail
      set_pdnsim_inst_power -inst [$load getName] -power [expr {$amps * $::env(SUPPLY_VOLTS)}]
      set total [expr {$total + $amps * $::env(SUPPLY_VOLTS)}]
      incr count
    }
    close $text
    # The block's log gives its power to three digits.
    if {$count == 0 || abs($total - $watts) > 0.01 * $watts} {
      puts [format "ir: %d joints of %s on %s draw %.4g W against its own run's %.4g W" $count $instance $net $total $watts]
      exit 2
    }
    puts [format "ir: %s draws %.4g W on %s at %d joints" $instance $total $net $count]
  }
}

# RESISTANCE
# M8 and M9 have no resistance in the platform, so they get the extraction
# rules' values.
source $::env(PLATFORM_DIR)/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# DROP
# A block is fed at its own pins, and the wire currents of its run give the
# current at each joint to its parent's grid.
foreach net $::env(NETS) {
  if {[info exists ::env(VSRC_$net)]} {
    set sources [list -vsrc $::env(VSRC_$net)]
  } else {
    set sources [list -source_type FULL -enable_em -em_outfile $::env(OUT_DIR)/$::env(LEVEL)_$net.currents.csv]
  }
  analyze_power_grid -net $net {*}$sources -voltage_file $::env(OUT_DIR)/$::env(LEVEL)_$net.csv \
    -error_file $::env(OUT_DIR)/$::env(LEVEL)_$net.errors
  # The block's network goes to the feedback pass, which solves it again with
  # the parent's drop at each joint.
  if {![info exists ::env(VSRC_$net)]} {
    write_pg_spice -net $net -source_type FULL $::env(OUT_DIR)/$::env(LEVEL)_$net.sp
  }
}
