# SCAN SWAP
# The placer's own scan replacement crashes on this kit, so plain flops are
# rebuilt here as their SDFH twins with D, CLK and QN on the same nets. SE
# goes to scan_en now, SI is left open until the chains are stitched.
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "no scan_en net"
}

set swapped 0
foreach inst [$block getInsts] {
  set twin [scan_twin [[$inst getMaster] getName]]
  if {$twin eq ""} {
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [[ord::get_db] findMaster $twin] $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan swap: $swapped flops"

# TEST ENABLE OF INFERRED CLOCK GATES
# Synthesis ties the test enable of the gates that it infers low. They join
# test_mode here, as the RTL's own gates do, so that shift clocks every
# register behind them. A gate whose test enable is on anything else stops
# the floorplan, since its chain would not shift.
set test_mode [$block findNet test_mode]
set joined 0
set kept 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set test_pin [$inst findITerm SE]
  set net [$test_pin getNet]
  if {$net eq "NULL"} {
    error "clock gate [$inst getName] has no test enable net"
  }
  if {$net eq $test_mode} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match TIELO* [[[$driver getInst] getMaster] getName]]} {
    error "clock gate [$inst getName] has its test enable on [$net getName], neither test_mode nor a tie"
  }
  # A gate that the RTL instantiates keeps its tie. Only the memory
  # derivative's cut gates have one, since their wrappers have no test port,
  # and no register is clocked behind them.
  if {![string match {*clockgate$*} [$inst getName]]} {
    incr kept
    continue
  }
  if {$test_mode eq "NULL"} {
    error "no test_mode net for the test enable of [$inst getName]"
  }
  $test_pin disconnect
  $test_pin connect $test_mode
  incr joined
}
puts "clock gates joined to test_mode: $joined, kept on their ties: $kept"
