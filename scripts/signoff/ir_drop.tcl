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

# BLOCK POWER
# A hardened block draws its own peak, SRAMs included.
foreach {instance watts} $::env(BLOCK_POWER) {
  set_pdnsim_inst_power -inst $instance -power $watts
}

# RESISTANCE
# M8 and M9 have no resistance in the platform, so they get the extraction
# rules' values.
source $::env(PLATFORM_DIR)/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# DROP
foreach net $::env(NETS) {
  set sources {}
  if {[info exists ::env(VSRC_$net)]} {
    set sources [list -vsrc $::env(VSRC_$net)]
  } else {
    set sources [list -source_type FULL]
  }
  analyze_power_grid -net $net {*}$sources -voltage_file $::env(OUT_DIR)/$::env(LEVEL)_$net.csv \
    -error_file $::env(OUT_DIR)/$::env(LEVEL)_$net.errors
}
