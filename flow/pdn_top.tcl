# SUPPLIES
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
add_global_connection -net VDD_SR -inst_pattern $solver -pin_pattern {^VDD_SR$} -power
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDD_SR

# ALWAYS-ON GRID
# The M8/M9 straps of both grids share one pitch, and the always-on ones are
# offset so that their VSS straps run on in line with those over the solver.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set solver_box [[$block findInst $solver] getBBox]
set core [$block getCoreArea]
set strap_pitch 10.8
set strap_offset 2.0
set vertical_offset [expr {fmod([$solver_box xMin] - [$core xMin] + $strap_offset * $micron, $strap_pitch * $micron) / $micron}]
set horizontal_offset [expr {fmod([$solver_box yMin] - [$core yMin] + $strap_offset * $micron, $strap_pitch * $micron) / $micron}]
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3 -nets {VDD VSS}
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.5 -nets {VDD VSS}
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 1.0 -nets {VDD VSS}
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.0 -pitch $strap_pitch -offset $horizontal_offset -nets {VDD VSS}
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.0 -pitch $strap_pitch -offset $vertical_offset -nets {VDD VSS}
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# V6 and V8 cuts at the default pitch break the via spacing rules.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# SOLVER RAIL
# Over the block, M8 and M9 carry VDD_SR and VSS and land on its M7 pins.
# M8 runs at half the pitch there, across the solver's 22 M7 pins of each
# rail: the block draws 49 mW at the peak, and at the full pitch the top's
# ground read 1.33% of drop at 41 mW against 1.6%. Every other M8 strap
# stays in line with those of the always-on grid, for the seams.
# The memory derivative's solver draws 53 mW at the peak, its eight regfile
# cuts in two columns at its east edge, and at the full M9 pitch our own check
# read 2.41% of ground drop in the top at their joints, so M9 runs at half the
# pitch over it too.
set solver_m9_pitch [expr {$variant eq "rf64" ? $strap_pitch / 2 : $strap_pitch}]
define_pdn_grid -name solver -voltage_domains CORE -macro -instances [list $solver] -halo {0 0 0 0} -pins M9
add_pdn_stripe -grid solver -layer M8 -width 1.6 -spacing 1.0 -pitch [expr {$strap_pitch / 2}] -offset $strap_offset -nets {VDD_SR VSS}
add_pdn_stripe -grid solver -layer M9 -width 1.6 -spacing 1.0 -pitch $solver_m9_pitch -offset $strap_offset -nets {VDD_SR VSS}
add_pdn_connect -grid solver -layers {M7 M8}
add_pdn_connect -grid solver -layers {M8 M9} -cut_pitch {0.114 0.114}

# SRAM STRAPS
set sram_strap_pitch [expr {$variant eq "rf64" ? 1.35 : 2.7}]
define_pdn_grid -name sram -voltage_domains CORE -macro -orient {R0 MY} -halo {1.08 1.08 1.08 1.08} \
  -cells $capture_master
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch $sram_strap_pitch -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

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

# VSS SEAMS
# pdngen keeps the two grids apart at the block's edge, which leaves the
# ground over the solver cut off. Collinear VSS straps that end on either
# side of the edge are joined with a patch of the same width; VDD and VDD_SR
# straps keep their gap.
set ground [$block findNet VSS]
set seams [odb::dbSWire_create $ground ROUTED]
set ends {}
foreach swire [$ground getSWires] {
  foreach wire [$swire getWires] {
    if {[$wire isVia]} {
      continue
    }
    set layer [[$wire getTechLayer] getName]
    if {$layer ni {M8 M9}} {
      continue
    }
    lappend ends [list $layer [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax] [$wire getTechLayer]]
  }
}
set joined 0
# The M8 ground straps of the west column end 7.2 um short of those over the
# solver. Left apart, that column's ground was fed only along its own M9
# straps from the die's ends, and the first whole sign-off run read 47% of
# drop on it.
set reach [expr {8 * $micron}]
foreach a $ends {
  lassign $a layer ax1 ay1 ax2 ay2 tech_layer
  foreach b $ends {
    lassign $b other bx1 by1 bx2 by2
    if {$other ne $layer} {
      continue
    }
    if {$layer eq "M9" && $ax1 == $bx1 && $ax2 == $bx2 && $by1 > $ay2 && $by1 - $ay2 < $reach} {
      odb::dbSBox_create $seams $tech_layer $ax1 $ay2 $ax2 $by1 STRIPE
      incr joined
    }
    if {$layer eq "M8" && $ay1 == $by1 && $ay2 == $by2 && $bx1 > $ax2 && $bx1 - $ax2 < $reach} {
      odb::dbSBox_create $seams $tech_layer $ax2 $ay1 $bx1 $ay2 STRIPE
      incr joined
    }
  }
}
puts "VSS seams: $joined"

# VDD_SR PINS
# A macro grid makes no block pins, so the M9 straps over the solver are
# given to a VDD_SR pin here. Without it the switched rail has no port in the
# DEF, the GDS or the abstract.
set switched [$block findNet VDD_SR]
set switched_term [odb::dbBTerm_create $switched VDD_SR]
$switched_term setSigType POWER
$switched_term setIoType INOUT
$switched_term setSpecial
$switched setSpecial
set switched_pin [odb::dbBPin_create $switched_term]
set switched_shapes 0
foreach swire [$switched getSWires] {
  foreach wire [$swire getWires] {
    if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} {
      continue
    }
    odb::dbBox_create $switched_pin [$wire getTechLayer] [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]
    incr switched_shapes
  }
}
$switched_pin setPlacementStatus FIRM
if {$switched_shapes == 0} {
  error "VDD_SR has no M9 strap for its pin"
}
puts "VDD_SR pin shapes: $switched_shapes"
