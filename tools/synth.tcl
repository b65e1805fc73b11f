# LIBRARIES
set_thread_count $::env(SYNTH_THREADS)
read_liberty -dont_use $::env(SYNTH_DONT_USE) {*}$::env(SYNTH_LIBS)
read_liberty {*}$::env(SYNTH_MACRO_LIBS)

# SOURCES
set options [list -top $::env(SYNTH_TOP)]
foreach module $::env(SYNTH_BLACKBOX) {
  lappend options -blackbox $module
}
read_rtl {*}$options {*}$::env(SYNTH_RTL)

# SETTINGS
# Registers keep their names and are never merged or inverted, so the
# register names of the RTL can be traced through to the layout.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
# Units of more than a few hundred gates keep their borders, so every cell
# name carries its unit and cells can be counted per unit.
set_keep_hierarchy -all -min_size 200
# Register groups that hold on an enable get a clock gate in place of their
# hold multiplexer, where the level asks for it. The gate's test enable is
# tied low here and joined to test_mode after the floorplan.
if {$::env(SYNTH_GATE_BITS) ne ""} {
  unset_dont_use $::env(SYNTH_GATE_CELL)
  set_clock_gating -cells $::env(SYNTH_GATE_CELL) -min_bits $::env(SYNTH_GATE_BITS)
}

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)
# The off mode's case analysis names the isolation buffer's pin.
set_dont_touch [get_cells -quiet u_iso_gate]

# BUILD
file mkdir $::env(SYNTH_REPORTS)/stages
synthesize -effort max -stages $::env(SYNTH_REPORTS)/stages
report_results
report_design_area
report_cell_usage > $::env(SYNTH_REPORTS)/cells.rpt
report_checks -path_count 5 > $::env(SYNTH_REPORTS)/timing.rpt
write_netlist -flat -paths $::env(SYNTH_OUT)
