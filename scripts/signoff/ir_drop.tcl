foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
foreach lib [concat $::env(LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}
read_def $::env(DEF_FILE)
read_sdc $::env(SDC_FILE)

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

# MACRO POWER
# Each active SRAM draws the specification's 4 mW. A hardened block draws its
# own peak, SRAMs included.
foreach {instance watts} $::env(MACRO_POWER) {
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
