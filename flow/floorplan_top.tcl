source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] outline.tcl]
source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] units.tcl]

# The scan inputs of the swapped flops stay open until the chains are
# stitched, so the constraints are checked on the netlist as read.
check_constrained

# OUTLINE
# The solver's die was sized to fill the north-east rectangle of this one,
# so the top follows from it. The top grows only if its own logic and the
# capture SRAMs would pass the target utilization outside the block.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set solver [lindex [instances_of toa_solver] 0]
if {$solver eq ""} {
  error "no toa_solver block"
}
set solver_master [[$block findInst $solver] getMaster]
set solver_width [expr {double([$solver_master getWidth]) / $micron}]
set solver_height [expr {double([$solver_master getHeight]) / $micron}]
set cell_area [scan_size_area $block]
set capture_area [expr {[macro_area $block] - $solver_width * $solver_height}]
set own_area [expr {($cell_area + $capture_area) / $::env(CORE_UTILIZATION)}]

if {$variant eq "landscape"} {
  # The band and the column are fixed, so the top follows from the block.
  lassign [landscape_solver_origin] solver_x solver_y
  set width [snap [expr {$solver_x + $solver_width + $block_gap + $east_column + $top_margin}] 0.432]
  set height [snap [expr {$solver_y + $solver_height + $north_strip + $top_margin}] 2.16]
  if {$width * $height - $solver_width * $solver_height < $own_area} {
    error [format "the top's own cells and SRAMs need %.0f um2 beside the solver" $own_area]
  }
} else {
  set width [expr {max($solver_width + 2 * $top_margin + $west_column + $block_gap,
                       ($solver_height + 2 * $top_margin + $south_band + $block_gap) / $aspect)}]
  while {$aspect * $width * $width - $solver_width * $solver_height < $own_area} {
    set width [expr {$width + 0.432}]
  }
  set width [snap $width 0.432]
  set height [snap [expr {$aspect * $width}] 2.16]
}
lassign [frozen_outline top [list $width $height]] width height
puts [format "outline %.3f x %.3f um, cells %.0f um2 at scan size, capture SRAMs %.0f um2, solver %.1f x %.1f um" \
  $width $height $cell_area $capture_area $solver_width $solver_height]
initialize_floorplan -site $::env(PLACE_SITE) -die_area [list 0 0 $width $height] \
  -core_area [list $top_margin $top_margin [expr {$width - $top_margin}] [expr {$height - $top_margin}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_west [expr {double([$core xMin]) / $micron}]
set core_east [expr {double([$core xMax]) / $micron}]
set core_south [expr {double([$core yMin]) / $micron}]
set core_north [expr {double([$core yMax]) / $micron}]

# SOLVER
# North-east corner, R0, so its csi_rd_* pins face the capture column and
# the rest face the south band. The landscape top has it in the north-west
# corner, where its csi_rd_* pins face the capture band and the rest the
# register column.
if {$variant ne "landscape"} {
  set solver_x [on_grid [expr {$core_east - $solver_width}] 0.432]
  set solver_y [on_grid [expr {$core_north - $solver_height}] 2.16]
}
place_macro -macro_name $solver -location [list $solver_x $solver_y] -orientation R0 -exact

# CAPTURE SRAMS
set regfile_width 8.36
set regfile_height 33.6
set side_halo 1.08
set pin_halo 2.16
if {$variant eq "rf64"} {
  set capture_master fakeregfile_64x64
  set capture_cuts 8
} else {
  set capture_master fakeregfile_128x64
  set capture_cuts 4
}
set capture [instances_of $capture_master]
if {[llength $capture] != $capture_cuts} {
  error "expected $capture_cuts capture SRAMs, found [llength $capture]"
}
if {$variant eq "rf64"} {
  # Four facing pairs up the west edge at equal gaps, chain 0 at the south
  # end: half 0 MY at the edge and half 1 R0 east of the pair's logic
  # channel, so that every pin faces the channel and the read selection in
  # it. The half-1 cut's east side and the rows just outside the halos
  # above and below are cut, as in the base.
  set regfile_height $rf64_regfile_height
  set pin_halo $rf64_pin_halo
  set gap [expr {($core_north - $core_south - 4 * $regfile_height) / 5}]
  if {$gap < $side_halo} {
    error "the capture pairs do not fit the west edge"
  }
  set west_x [on_grid [expr {$core_west + 0.431}] 0.432]
  set channel_west [expr {$west_x + $regfile_width}]
  set east_x [expr {[on_grid [expr {$channel_west + 2 * $pin_halo + $rf64_capture_logic + 0.216}] 0.432] - 0.216}]
  set column_east [expr {$east_x + $regfile_width + $side_halo}]
  set capture_x [list $west_x $east_x]
  set capture_y {}
  foreach chain {0 1 2 3} {
    set y [on_grid [expr {$core_south + $gap + $chain * ($regfile_height + $gap)}] 2.16]
    set top [expr {$y + $regfile_height}]
    place_macro -macro_name u_csi_mem$chain.u_cut0 -location [list $west_x $y] -orientation MY -exact
    place_macro -macro_name u_csi_mem$chain.u_cut1 -location [list $east_x $y] -orientation R0 -exact
    lappend capture_y $y
    keep_out $channel_west $y [expr {$channel_west + $pin_halo}] $top
    keep_out [expr {$east_x - $pin_halo}] $y $east_x $top
    keep_out [expr {$east_x + $regfile_width}] $y $column_east $top
    foreach {bottom upper} [list [expr {$y - $side_halo - 0.27}] $y $top [expr {$top + $side_halo + 0.27}]] {
      keep_out $core_west $bottom $column_east $upper
    }
  }

  # The top's logic is kept to the pairs' channels, the gaps east of the
  # half-0 cuts, the solver's west channel and the south band, so that the
  # spare clusters reach it from fewer places: the column's strip west of
  # the channels is cut out, and so are the rows over the solver's north and
  # east edges, where the block has no pins.
  keep_out $core_west $core_south $channel_west $core_north
  keep_out [expr {$solver_x - $block_gap}] [expr {$solver_y + $solver_height}] $core_east $core_north
  keep_out [expr {$solver_x + $solver_width}] $solver_y $core_east $core_north
} elseif {$variant eq "landscape"} {
  # Upright on the south band in two facing pairs, chain 0 MY and chain 1
  # R0 around the first channel, chains 2 and 3 around the second, so that
  # every pin faces the capture logic and the solver's read ports above it.
  # The rows just outside the halo above and below are cut, as in the base,
  # and so are both sides.
  lassign [capture_places] places channels
  set capture_y [on_grid [expr {$core_south + $side_halo}] 2.16]
  set capture_x {}
  foreach name $capture place $places {
    lassign $place x orient
    place_macro -macro_name $name -location [list $x $capture_y] -orientation $orient -exact
    lappend capture_x $x
    set west [expr {$x - ($orient eq "R0" ? $pin_halo : $side_halo)}]
    set east [expr {$x + $regfile_width + ($orient eq "MY" ? $pin_halo : $side_halo)}]
    set top [expr {$capture_y + $regfile_height}]
    keep_out $west $capture_y $x $top
    keep_out [expr {$x + $regfile_width}] $capture_y $east $top
    foreach {bottom upper} [list [expr {$capture_y - $side_halo - 0.27}] $capture_y \
                                 $top [expr {$top + $side_halo + 0.27}]] {
      keep_out $west $bottom $east $upper
    }
  }
} else {
  # Chain 0 at the south end, stacked up the west edge at equal gaps, MY so
  # that the pins face east into the column's capture logic.
  set gap [expr {($core_north - $core_south - 4 * $regfile_height) / 5}]
  if {$gap < $side_halo} {
    error "the capture SRAMs do not fit the west edge"
  }
  set capture_x [on_grid [expr {$core_west + 0.431}] 0.432]
  set capture_y {}
  foreach name $capture chain {0 1 2 3} {
    set y [on_grid [expr {$core_south + $gap + $chain * ($regfile_height + $gap)}] 2.16]
    place_macro -macro_name $name -location [list $capture_x $y] -orientation MY -exact
    lappend capture_y $y
    keep_out [expr {$capture_x + $regfile_width}] $y [expr {$capture_x + $regfile_width + $pin_halo}] [expr {$y + $regfile_height}]
    # The SRAM grid's halo ends the core straps one halo below and above the
    # SRAM, so the rail of a row that ends on that line gets no via up; the row
    # just outside the halo is cut from the west edge to the pin keep-out.
    foreach {bottom top} [list [expr {$y - $side_halo - 0.27}] $y \
                               [expr {$y + $regfile_height}] [expr {$y + $regfile_height + $side_halo + 0.27}]] {
      keep_out $core_west $bottom [expr {$capture_x + $regfile_width + $pin_halo}] $top
    }
  }
}

# TAPS
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $side_halo -halo_width_y $side_halo

# POWER GRID
source [file join [file dirname [info script]] pdn_top.tcl]
if {$variant eq "rf64"} {
  check_strap_ends
}

# PINS
# The pins stand where release 1.2 put them (each chain's CSI bits beside
# its SRAM and the CSI controls, clk and rst_n between chains 1 and 2 on the
# west edge, results on the lower east edge, the rest on the south edge), so
# that the SoC's floorplan and bump map keep them.
# The landscape top's pins are placed from its floorplan.
if {$variant eq "landscape"} {
  source [file join [file dirname [info script]] pins_toa_top_landscape.tcl]
} elseif {$variant eq "rf64"} {
  source [file join [file dirname [info script]] pins_toa_top_rf64.tcl]
} else {
  source [file join [file dirname [info script]] pins_toa_top.tcl]
}
check_pins_placed

# SCAN FLOPS
source [file join [file dirname [info script]] scan_swap.tcl]

# SPARE CELLS
source [file join [file dirname [info script]] spares.tcl]
global_connect
file mkdir $::env(RESULTS_DIR)/reports
report_units $::env(RESULTS_DIR)/reports/2_floorplan_units.rpt

# Written before the checks, so that a failing floorplan can be looked at; make
# deletes it all the same.
write_db $::env(RESULTS_DIR)/2_floorplan.odb
write_def $::env(RESULTS_DIR)/2_floorplan.def

# CHECKS
check_macros
check_supplies $::env(SUPPLY_NETS) -floorplanning
