# Cells, flops and area of each unit (first level of the instance path),
# and the share of each threshold voltage.
proc report_units {file} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  array set cells {}
  array set flops {}
  array set area {}
  array set flavour {L 0 R 0 SL 0}
  set total 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [string match TAPCELL* $name] || [string match FILLER* $name]} {
      continue
    }
    set unit [string map {\\ {}} [lindex [split [$inst getName] .] 0]]
    if {$unit eq [$inst getName]} {
      set unit (top)
    }
    incr cells($unit)
    incr total
    if {[string match SDFH* $name] || [string match DFF* $name]} {
      incr flops($unit)
    } elseif {![info exists flops($unit)]} {
      set flops($unit) 0
    }
    set size [expr {[$master getWidth] * [$master getHeight] / double($micron * $micron)}]
    set area($unit) [expr {[info exists area($unit)] ? $area($unit) + $size : $size}]
    if {[regexp {_ASAP7_75t_(SL|L|R)$} $name -> vt]} {
      incr flavour($vt)
    }
  }
  set out [open $file w]
  puts $out [format "%-24s %8s %8s %10s" unit cells flops area_um2]
  foreach unit [lsort -dictionary [array names cells]] {
    puts $out [format "%-24s %8d %8d %10.1f" $unit $cells($unit) $flops($unit) $area($unit)]
  }
  puts $out [format "%-24s %8d" total $total]
  foreach vt {L R SL} {
    puts $out [format "VT %-4s %8d cells %5.1f%%" $vt $flavour($vt) [expr {100.0 * $flavour($vt) / max($total, 1)}]]
  }
  close $out
}
