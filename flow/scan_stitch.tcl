# SCAN CHAINS
# SCAN_PLAN lists clock:first-last, the scan_in/scan_out indexes that carry
# the flops of that clock. A clock's flops are split into bands by height
# and each band is threaded in alternate directions, row group by row group.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Port that clocks a pin, through buffers, inverters and clock gates.
proc clock_root {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$inst findITerm A]
    }
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

proc net_of {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# Flops by clock port
array set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set root [clock_root [$inst findITerm CLK]]
  if {$root eq ""} {
    error "no clock port found for [$inst getName]"
  }
  lappend flops($root) $inst
}

# Output gate of each chain, where the level asks for one
set gate_master ""
if {[info exists ::env(SCAN_OUT_GATE)]} {
  set gate_master [[ord::get_db] findMaster $::env(SCAN_OUT_GATE)]
  set test_mode_net [[$block findBTerm test_mode] getNet]
  if {$gate_master eq "NULL" || $test_mode_net eq "NULL"} {
    error "no $::env(SCAN_OUT_GATE) master or test_mode net for the scan output gates"
  }
}

# Row groups of 5.4 um (20 rows) keep the hops between flops short.
set band_height [expr {5.4 * $micron}]
foreach entry $::env(SCAN_PLAN) {
  lassign [split $entry :-] clock first last
  if {![info exists flops($clock)]} {
    error "no scan flops on clock $clock"
  }
  set members {}
  foreach inst $flops($clock) {
    lassign [$inst getLocation] x y
    lappend members [list $inst $x $y]
  }
  unset flops($clock)
  set members [lsort -integer -index 2 $members]
  set count [expr {$last - $first + 1}]
  set size [expr {int(ceil(double([llength $members]) / $count))}]

  for {set chain 0} {$chain < $count} {incr chain} {
    set band [lrange $members [expr {$chain * $size}] [expr {($chain + 1) * $size - 1}]]
    # Serpentine inside the band
    set rows {}
    foreach member $band {
      lappend rows [list {*}$member [expr {int([lindex $member 2] / $band_height)}]]
    }
    set ordered [lsort -integer -index 3 [lsort -integer -index 1 $rows]]
    set path {}
    set row_index -1
    set row {}
    foreach member [concat $ordered [list {{} 0 0 -1}]] {
      if {[lindex $member 3] != $row_index} {
        if {$row ne ""} {
          if {$row_index % 2} {
            set row [lreverse $row]
          }
          lappend path {*}$row
        }
        set row {}
        set row_index [lindex $member 3]
      }
      lappend row [lindex $member 0]
    }

    # A synchronizer's first stage never ends a chain.
    set index [expr {$first + $chain}]
    set tail [lindex $path end]
    if {[regexp {sync[^/]*[./]stage} [$tail getName]] && [llength $path] > 1} {
      set path [lreplace $path end-1 end $tail [lindex $path end-1]]
    }

    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
      error "no scan_in/scan_out port $index"
    }
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_in\[$index\]"]
      $scan_in connect $previous
    }
    foreach inst $path {
      [$inst findITerm SI] connect $previous
      set previous [net_of [$inst findITerm QN] "[$inst getName]_scan"]
    }

    # scan_out was tied low in RTL: drop the tie and drive it from the chain.
    set old [$scan_out getNet]
    if {$old ne "NULL"} {
      $scan_out disconnect
      set driver [driver_of $old]
      if {$driver ne "" && [llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0} {
        odb::dbInst_destroy [$driver getInst]
        odb::dbNet_destroy $old
      }
    }
    if {$gate_master eq ""} {
      $scan_out connect $previous
    } else {
      # A chain ends on a register that may hold no reset value, so at the top it leaves through an AND
      # with test_mode, which keeps the port low outside test mode.
      set gate [odb::dbInst_create $block $gate_master "u_scan_out_gate$index"]
      [$gate findITerm A] connect $previous
      [$gate findITerm B] connect $test_mode_net
      set out_net [odb::dbNet_create $block "scan_out_gated_$index"]
      [$gate findITerm Y] connect $out_net
      $scan_out connect $out_net
      set box [[lindex [$scan_out getBPins] 0] getBBox]
      $gate setLocation [$box xMin] [$box yMin]
      $gate setPlacementStatus PLACED
    }
    puts "scan chain $index on $clock: [llength $path] flops"
  }
}

foreach clock [array names flops] {
  error "[llength $flops($clock)] scan flops on $clock have no chain"
}

global_connect
