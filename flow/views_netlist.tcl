foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_db $::env(ODB_FILE)
source [file join [file dirname [info script]] views_supplies.tcl]

write_verilog -include_pwr_gnd $::env(NETLIST_FILE)
