# SUPPLIES
# The solver is built on its switched rail alone, so every cell's VDD pin
# joins VDD_SR.
add_global_connection -net VDD_SR -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD_SR -ground VSS

# CORE GRID
# The grid stops at M7, where the top lands its M8 straps on the block pins.
# M7 runs at the M6 pitch: at twice that pitch the eigenvector regfiles
# against the east edge had no M7 strap over them, and the first whole
# sign-off run read 1.04% of drop there against the 0.8% allowed. At this
# pitch and offset one pair of M7 pins crosses each regfile stack.
define_pdn_grid -name solver -voltage_domains CORE -pins M7
add_pdn_stripe -grid solver -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid solver -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid solver -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid solver -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.5
add_pdn_stripe -grid solver -layer M7 -width 0.544 -spacing 0.128 -pitch 5.4 -offset 1.0
add_pdn_connect -grid solver -layers {M1 M2}
add_pdn_connect -grid solver -layers {M2 M5}
add_pdn_connect -grid solver -layers {M5 M6}
# V6 cuts at the default pitch break the via spacing rule.
add_pdn_connect -grid solver -layers {M6 M7} -cut_pitch {0.078 0.078}

# SRAM STRAPS
# M5 straps cross each SRAM's M4 supply bars and reach the core grid's M6.
# The halo of one SRAM also stops the straps of another, so where two
# regfiles stand edge to edge the three bars of each rail along the seam had
# no strap. Each SRAM therefore keeps its halo only on the sides that no
# other SRAM abuts or stands within a halo of.
set sram_halo 1.08
set block [ord::get_db_block]
# The memory derivative's cuts stand 0.08 um apart to keep their pins on the
# M4 tracks, which counts as abutting.
set near [expr {round($sram_halo * [$block getDbUnitsPerMicron])}]
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams $inst
  }
}

set groups {}
foreach sram $srams {
  set box [$sram getBBox]
  set halo [lrepeat 4 $sram_halo]
  foreach other $srams {
    if {$other eq $sram} {
      continue
    }
    set next [$other getBBox]
    set overlap_x [expr {[$next xMin] < [$box xMax] && [$next xMax] > [$box xMin]}]
    set overlap_y [expr {[$next yMin] < [$box yMax] && [$next yMax] > [$box yMin]}]
    if {$overlap_y && [$next xMax] <= [$box xMin] && [$box xMin] - [$next xMax] < $near} { lset halo 0 0 }
    if {$overlap_x && [$next yMax] <= [$box yMin] && [$box yMin] - [$next yMax] < $near} { lset halo 1 0 }
    if {$overlap_y && [$next xMin] >= [$box xMax] && [$next xMin] - [$box xMax] < $near} { lset halo 2 0 }
    if {$overlap_x && [$next yMin] >= [$box yMax] && [$next yMin] - [$box yMax] < $near} { lset halo 3 0 }
  }
  dict lappend groups $halo "^[string map {. \\.} [$sram getName]]\$"
}

# The memory derivative's 64-word cuts have 18 supply bars of each rail where
# the 128-word ones have 44, and twice as many cuts draw in the peak, so their
# straps stand at half the pitch, six of each rail across a cut.
set sram_strap_pitch [expr {$variant eq "rf64" ? 1.35 : 2.7}]
set index 0
dict for {halo patterns} $groups {
  set grid sram_[incr index]
  define_pdn_grid -name $grid -voltage_domains CORE -macro -orient {R0 MY} -halo $halo -instances $patterns
  add_pdn_stripe -grid $grid -layer M5 -width 0.12 -spacing 0.072 -pitch $sram_strap_pitch -offset 1.0
  add_pdn_connect -grid $grid -layers {M4 M5}
  add_pdn_connect -grid $grid -layers {M5 M6}
}

pdngen

# PARTIAL VIAS
# In the memory derivative the vias where an M5 strap ends inside an M6 strap
# of its own net are taken out, since each leaves a bend in M6 at the strap's
# edge. The M5 strap keeps its vias to the M6 straps that it crosses whole.
if {$variant eq "rf64"} {
  foreach entry [strap_end_vias] {
    odb::dbSBox_destroy [lindex $entry 0]
  }
}
