# SUPPLY PORTS
# A supply without a block pin would be written as a wire in the netlist and
# left out of the timing model. VDD_SR has none in the top's final database,
# so it gets a port here, as in the UPF and the LEF abstract. The database
# itself is not written back.
set block [ord::get_db_block]
foreach name $::env(SUPPLY_NETS) {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "no supply net $name"
  }
  if {[llength [$net getBTerms]] == 0} {
    set port [odb::dbBTerm_create $net $name]
    $port setIoType INOUT
    $port setSigType [$net getSigType]
    puts "note: supply: $name has no block pin in the final database of [$block getName], so the netlist with supplies and the Liberty get a port for it"
  }
}
