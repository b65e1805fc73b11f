source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] outline.tcl]
source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] units.tcl]

# The scan inputs of the swapped flops stay open until the chains are
# stitched, so the constraints are checked on the netlist as read.
check_constrained

# OUTLINE
set block [ord::get_db_block]
set cell_area [scan_size_area $block]
set sram_area [macro_area $block]
set solver_area [expr {($cell_area + $sram_area) / $::env(CORE_UTILIZATION)}]
lassign [solver_outline $solver_area] width height
puts [format "outline %.3f x %.3f um, cells %.0f um2 at scan size, SRAMs %.0f um2" \
  $width $height $cell_area $sram_area]
initialize_floorplan -site $::env(PLACE_SITE) -die_area [list 0 0 $width $height] \
  -core_area [list $block_margin $block_margin [expr {$width - $block_margin}] [expr {$height - $block_margin}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# SRAMS
if {$variant eq "rf64"} {
  set regfiles [instances_of fakeregfile_64x64]
  set scores [instances_of fakeram7_256x32]
  set stack_cuts 4
  set score_cuts 2
} else {
  set regfiles [instances_of fakeregfile_128x64]
  set scores [instances_of fakeram_256x64]
  set stack_cuts 2
  set score_cuts 1
}
set covariance [lsearch -all -inline $regfiles *cov_mem*]
set eigenvector [lsearch -all -inline $regfiles *eig_mem*]
if {[llength $covariance] != $stack_cuts || [llength $eigenvector] != $stack_cuts || [llength $scores] != $score_cuts} {
  error "expected $stack_cuts covariance, $stack_cuts eigenvector and $score_cuts scan SRAMs"
}

# Each regfile has 210 signal pins on its west edge (M4), one every 0.16 um.
# Those of the eastern stack leave through a channel to the west: lifted
# there to M5, one track each, and carried over the western stack on M6.
# 210 M5 tracks at 0.048 um make the channel 10.08 um wide, and both macros
# of a stack share it, since their pins lie at different heights.
set regfile_width 8.36
set regfile_height 33.6
set ram_width 16.72
set ram_height 42.0
set channel 10.08
# Other sides keep 1.08 um (4 rows) for the M5 straps' vias and the end taps.
set side_halo 1.08
# Pin sides keep 2.16 um free of cells, so the 0.16 um pin pitch can fan out
# on M4 and drop to M2/M3 in staggered vias before the first cell.
set pin_halo 2.16

set core [$block getCoreArea]
set micron [$block getDbUnitsPerMicron]
set core_east [expr {double([$core xMax]) / $micron}]
set core_south [expr {double([$core yMin]) / $micron}]

if {$variant eq "rf64"} {
  # The two bin-store cuts and the two stacks of four regfile cuts stand in
  # two columns against the east edge, every pin facing west: the eastern
  # column's pins leave through the base's 10.08 um channel between them, which
  # runs their whole height. The bin-store pair sits lowest, beside the
  # detector and the result path, and 8.64 um above the core's south edge,
  # so that the base's south pins under the columns (configuration and scan,
  # x 79 to 87 um) reach the logic below them. The covariance stack stands
  # beside the pivot unit as in the base.
  # The cuts of a stack stand 28.08 um apart, 28 um snapped up to the 2.16 um
  # grid: at 28 um every other cut's pins fell between the M4 tracks.
  set regfile_height $rf64_regfile_height
  set stack_pitch [snap $regfile_height 2.16]
  set ram_width 8.36
  set pin_halo $rf64_pin_halo
  set eigen_x [expr {[on_grid [expr {$core_east - $regfile_width}] 0.432] - 0.216}]
  set covariance_x [expr {[on_grid [expr {$eigen_x - $channel - $regfile_width}] 0.432] - 0.216}]
  set ram_y [on_grid [expr {$core_south + 8.64 + 2.16}] 2.16]
  set ram_places [list [list [expr {$covariance_x - 0.216}] $ram_y] [list [expr {$eigen_x - 0.216}] $ram_y]]
  foreach name [lsort -decreasing $scores] place $ram_places {
    place_macro -macro_name $name -location $place -orientation R0 -exact
  }
  set ram_x [expr {$covariance_x - 0.216}]
  set stack_y [on_grid [expr {$ram_y + $ram_height + 2 * $side_halo + 2.16}] 2.16]
  foreach name $eigenvector offset {0 1 2 3} {
    place_macro -macro_name $name -orientation R0 -exact \
      -location [list $eigen_x [expr {$stack_y + $offset * $stack_pitch}]]
  }
  foreach name $covariance offset {0 1 2 3} {
    place_macro -macro_name $name -orientation R0 -exact \
      -location [list $covariance_x [expr {$stack_y + $offset * $stack_pitch}]]
  }
  set stack_top [expr {$stack_y + 3 * $stack_pitch + $regfile_height}]
} elseif {$variant eq "landscape"} {
  # Every macro stands against the north edge, since the south edge takes
  # the CSI read ports and the array's input muxes. The scan SRAM holds the
  # north-east corner, pins facing the detector, and the base's stacks stand
  # 20 um west of it, so that the detector and the sequencer lie between
  # them. The east edge below the scan SRAM is left to the result, scan and
  # control pins. With the stacks in the middle, the scan unit east of them
  # reached the regfiles' pins through the band below, and global routing
  # overflowed on 146 gcell edges there and over the channel.
  set core_north [expr {double([$core yMax]) / $micron}]
  set detector_gap 20.0
  set ram_x [on_grid [expr {$core_east - $ram_width}] 0.432]
  set ram_y [on_grid [expr {$core_north - $ram_height}] 2.16]
  set stack_y [on_grid [expr {$core_north - 2 * $regfile_height}] 2.16]
  set eigen_x [expr {[on_grid [expr {$ram_x - $pin_halo - $detector_gap - $side_halo - $regfile_width}] 0.432] - 0.216}]
  set covariance_x [expr {[on_grid [expr {$eigen_x - $channel - $regfile_width}] 0.432] - 0.216}]
  place_macro -macro_name [lindex $scores 0] -location [list $ram_x $ram_y] -orientation R0 -exact
  foreach name $eigenvector offset {0 1} {
    place_macro -macro_name $name -orientation R0 -exact \
      -location [list $eigen_x [expr {$stack_y + $offset * $regfile_height}]]
  }
  foreach name $covariance offset {0 1} {
    place_macro -macro_name $name -orientation R0 -exact \
      -location [list $covariance_x [expr {$stack_y + $offset * $regfile_height}]]
  }
  set stack_top [expr {$stack_y + 2 * $regfile_height}]
} else {
  # The scan SRAM sits in the south-east corner, pins facing the detector.
  set ram_x [on_grid [expr {$core_east - $ram_width}] 0.432]
  set ram_y [on_grid [expr {$core_south + 2.16}] 2.16]
  place_macro -macro_name [lindex $scores 0] -location [list $ram_x $ram_y] -orientation R0 -exact

  # Eigenvector pair against the east edge, covariance pair west of the
  # channel, beside the pivot unit. Both stacks face west.
  set stack_y [on_grid [expr {$ram_y + $ram_height + 2 * $side_halo + 2.16}] 2.16]
  # The regfiles stand half a grid step (0.216 um) off the 0.432 um grid, so
  # their M4 pins fall between two M5 tracks. On the grid itself every pin's
  # via landed on one M5 track along the edge and routing left 1,404 faults.
  set eigen_x [expr {[on_grid [expr {$core_east - $regfile_width}] 0.432] - 0.216}]
  set covariance_x [expr {[on_grid [expr {$eigen_x - $channel - $regfile_width}] 0.432] - 0.216}]
  foreach name $eigenvector offset {0 1} {
    place_macro -macro_name $name -orientation R0 -exact \
      -location [list $eigen_x [expr {$stack_y + $offset * $regfile_height}]]
  }
  foreach name $covariance offset {0 1} {
    place_macro -macro_name $name -orientation R0 -exact \
      -location [list $covariance_x [expr {$stack_y + $offset * $regfile_height}]]
  }
  set stack_top [expr {$stack_y + 2 * $regfile_height}]
}

# KEEP-OUTS
if {$variant eq "rf64"} {
  # The columns, their channel and the western pin halo are cut out whole
  # from the bin-store pair's bottom to the stacks' top, gaps between cuts
  # included, and so are the rows just outside the columns' halos below and
  # above, as in the base.
  set row_height 0.27
  keep_out [expr {$ram_x - $pin_halo}] $ram_y $core_east $stack_top
  foreach {bottom top} [list [expr {$ram_y - $side_halo - $row_height}] $ram_y \
                             $stack_top [expr {$stack_top + $side_halo + $row_height}]] {
    keep_out [expr {$ram_x - $pin_halo}] $bottom $core_east $top
  }
} elseif {$variant eq "landscape"} {
  # As in the base, with the cut lines ending at the eigenvector stack's
  # halo. Its east side faces logic here and is cut as well, and so are the
  # lines below and above the scan SRAM.
  set row_height 0.27
  set eigen_east [expr {$eigen_x + $regfile_width}]
  set ram_top [expr {$ram_y + $ram_height}]
  keep_out [expr {$covariance_x + $regfile_width}] $stack_y $eigen_x $stack_top
  keep_out [expr {$covariance_x - $pin_halo}] $stack_y $covariance_x $stack_top
  keep_out $eigen_east $stack_y [expr {$eigen_east + $side_halo}] $stack_top
  foreach {bottom top} [list [expr {$stack_y - $side_halo - $row_height}] $stack_y \
                             $stack_top [expr {$stack_top + $side_halo + $row_height}]] {
    keep_out [expr {$covariance_x - $pin_halo}] $bottom [expr {$eigen_east + $side_halo}] $top
  }
  keep_out [expr {$ram_x - $pin_halo}] $ram_y $ram_x $ram_top
  foreach {bottom top} [list [expr {$ram_y - $side_halo - $row_height}] $ram_y \
                             $ram_top [expr {$ram_top + $side_halo + $row_height}]] {
    keep_out [expr {$ram_x - $pin_halo}] $bottom $core_east $top
  }
} else {
  keep_out [expr {$covariance_x + $regfile_width}] $stack_y $eigen_x $stack_top
  keep_out [expr {$covariance_x - $pin_halo}] $stack_y $covariance_x $stack_top
  # The SRAM grids' halos end the core grid's M5 straps one halo above and below
  # the stacks, so the rail of a row that ends at that line gets no via up
  # across the covariance stack and its channel. The row just outside each halo
  # is cut there too, out to the east edge, and the next row's rail takes the
  # straps' vias.
  set row_height 0.27
  foreach {bottom top} [list [expr {$stack_y - $side_halo - $row_height}] $stack_y \
                             $stack_top [expr {$stack_top + $side_halo + $row_height}]] {
    keep_out [expr {$covariance_x - $pin_halo}] $bottom $core_east $top
  }
  keep_out [expr {$ram_x - $pin_halo}] $ram_y $ram_x [expr {$ram_y + $ram_height}]
}

# TAPS
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $side_halo -halo_width_y $side_halo

# POWER GRID
source [file join [file dirname [info script]] pdn_solver.tcl]
if {$variant eq "rf64"} {
  check_strap_ends
}

# PINS
# The pins stand where release 1.2 put them (capture read buses on the west
# edge, every other port on the south edge, clear of the scan SRAM), so that
# the top and the SoC keep their wiring.
# The landscape's pins follow the top's floorplan: CSI read ports on the
# south edge above the capture channels, results, scan and configuration on
# the east edge below the scan SRAM.
if {$variant eq "landscape"} {
  source [file join [file dirname [info script]] pins_toa_solver_landscape.tcl]
} else {
  source [file join [file dirname [info script]] pins_toa_solver.tcl]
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
check_supplies {VDD_SR VSS} -floorplanning
