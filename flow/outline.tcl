# Sizes shared by both floorplans, in um.
set west_column 20.0            ;# capture SRAMs, pins facing east, and capture logic
set south_band 15.0             ;# registers, sequencer, result, clamps, solver clock gate
set block_gap 2.16              ;# top-level channel around the solver for clamps and buffers
set top_margin 1.08             ;# die edge to core, for the top's pins
set block_margin 1.08           ;# die edge to core inside the solver
set aspect 1.6                  ;# top height over width, long side west

proc snap {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

# Width of the top whose north-east rectangle holds a solver of this area.
# With a = margins, column and gap across, b = margins, band and gap up:
# (W - a)(1.6 W - b) = area, the larger root of the quadratic.
proc top_width {solver_area} {
  global west_column south_band block_gap top_margin aspect
  set a [expr {2 * $top_margin + $west_column + $block_gap}]
  set b [expr {2 * $top_margin + $south_band + $block_gap}]
  set p [expr {$b + $aspect * $a}]
  set q [expr {$a * $b - $solver_area}]
  return [expr {($p + sqrt($p * $p - 4 * $aspect * $q)) / (2 * $aspect)}]
}

# Solver die {width height} from its own area at the target utilization.
proc computed_solver_outline {solver_area} {
  global west_column south_band block_gap top_margin aspect
  set width [top_width $solver_area]
  set block_width [expr {$width - 2 * $top_margin - $west_column - $block_gap}]
  set block_height [expr {$aspect * $width - 2 * $top_margin - $south_band - $block_gap}]
  return [list [snap $block_width 0.432] [snap $block_height 2.16]]
}

# FROZEN OUTLINE
# The outlines that 53% gives for release 1.2's netlists stand as they are:
# the solver's die, and the top's die around it. A netlist that would need a
# larger die at the target utilization stops the floorplan, since the outline
# is then a goal of sign-off and moves only with a reason.
set frozen_solver {106.704 190.080}
set frozen_top {131.328 211.680}

proc frozen_outline {kind computed} {
  set frozen [set ::frozen_$kind]
  foreach size $computed limit $frozen axis {width height} {
    if {$size > $limit + 1e-6} {
      error [format "the netlist needs a %s %s of %.3f um at the target utilization, beyond the frozen %.3f um" \
        $kind $axis $size $limit]
    }
  }
  puts [format "outline frozen at %.3f x %.3f um (%.3f x %.3f um computed)" {*}$frozen {*}$computed]
  return $frozen
}

# LANDSCAPE OUTLINE
# The derivative's dies are cut from the top's locked area on a 2:1 outline,
# long side south, and not from the utilization. The capture SRAMs stand
# upright in a south band under the solver, so the solver is left 77.76 um
# high in the locked die and holds the released netlist at 62.6%, with its
# SRAMs. The base's 53% cannot hold there. A netlist that fills more than 63%
# stops the floorplan, as above.
set variant [expr {[info exists ::env(VARIANT)] ? $::env(VARIANT) : "base"}]
set landscape_solver {220.32 77.76}
set landscape_top {235.872 118.8}
set landscape_solver_fill 0.63

if {$variant eq "landscape"} {
  set south_band 35.64          ;# upright capture SRAMs, capture logic, registers
  set north_strip 1.08          ;# core above the solver, no band
  set east_column 11.016        ;# APB registers, power control, PMIC, result register
  set frozen_top $landscape_top
}

# MEMORY DERIVATIVE OUTLINE
# The base's rule on the derivative's own netlists: the solver at the target
# utilization with its ten cuts, the top the smallest 1.6:1 rectangle around
# it. The west column holds the eight capture cuts in four facing pairs (half
# 0 MY at the edge, half 1 R0 east of a logic channel), which a 20 um column
# cannot: two cuts, two pin halos, the channel's 10 um of logic as in the
# landscape's pairs, and the side halo. The 64-word cut has 210 pins on 28 um,
# 19% denser than the 128-word one's 212 on 33.6 um, so its pin halos are
# 2.592 um where the base's are 2.16. The outline that release 1.7's netlists
# give is frozen as the goal of sign-off.
set rf64_regfile_height 28.0
set rf64_pin_halo 2.592
set rf64_capture_logic 10.0
set rf64_solver {104.976 209.52}
set rf64_top {143.424 231.12}

if {$variant eq "rf64"} {
  set west_column [expr {2 * 8.36 + 2 * $rf64_pin_halo + $rf64_capture_logic + 1.08}]
  set frozen_solver $rf64_solver
  set frozen_top $rf64_top
}

# CAPTURE PAIRS
# The landscape top's capture SRAMs stand in two facing pairs, chain 0 (MY,
# pins east) and chain 1 (R0, pins west) around one logic channel, chains 2
# and 3 around another. The solver's read ports of each pair lie above its
# channel, so both floorplans take the places from here, in top coordinates.
set capture_centres {70.0 150.0}  ;# channel centres aimed at
set capture_logic 10.0            ;# cells between the two pin keep-outs
set regfile_width 8.36
set regfile_height 33.6
set pin_halo 2.16

# Per chain {x orientation}, and per pair the channel's {west east} edges.
# An MY regfile stands on the 0.432 um grid and an R0 one half a step off it,
# as in the base, so that their M4 pins fall between two M5 tracks.
proc capture_places {} {
  global capture_centres capture_logic regfile_width pin_halo
  set places {}
  set channels {}
  foreach centre $capture_centres {
    set channel [expr {2 * $pin_halo + $capture_logic}]
    set west_x [on_grid [expr {$centre - $channel / 2 - $regfile_width}] 0.432]
    set channel_west [expr {$west_x + $regfile_width}]
    set east_x [expr {[on_grid [expr {$channel_west + $channel + 0.216}] 0.432] - 0.216}]
    lappend places [list $west_x MY] [list $east_x R0]
    lappend channels [list $channel_west $east_x]
  }
  return [list $places $channels]
}

# Top-level origin of the landscape solver.
proc landscape_solver_origin {} {
  global top_margin south_band block_gap
  return [list [snap $top_margin 0.432] [expr {$top_margin + $south_band + $block_gap}]]
}

proc solver_outline {solver_area} {
  if {$::variant eq "landscape"} {
    lassign $::landscape_solver width height
    set fill [expr {$solver_area * $::env(CORE_UTILIZATION) / ($width * $height)}]
    if {$fill > $::landscape_solver_fill} {
      error [format "the netlist fills %.1f%% of the landscape solver's die, beyond %.1f%%" \
        [expr {100 * $fill}] [expr {100 * $::landscape_solver_fill}]]
    }
    puts [format "outline of the landscape solver, %.1f%% filled" [expr {100 * $fill}]]
    return $::landscape_solver
  }
  return [frozen_outline solver [computed_solver_outline $solver_area]]
}

# Area of the standard cells with every plain flop counted at the size of
# its scan twin, as it will be after the swap.
proc scan_size_area {block} {
  set micron [$block getDbUnitsPerMicron]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} {
      set master [[ord::get_db] findMaster $twin]
    }
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($micron * $micron)}]
  }
  return $area
}

proc macro_area {block} {
  set micron [$block getDbUnitsPerMicron]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set area [expr {$area + [$master getWidth] * [$master getHeight] / double($micron * $micron)}]
    }
  }
  return $area
}

# DFFHQNx1_ASAP7_75t_R -> SDFHx1_ASAP7_75t_R
proc scan_twin {name} {
  if {[regexp {^DFFHQN(x[0-9]+)(_ASAP7_75t_.*)$} $name -> size suffix]} {
    return "SDFH$size$suffix"
  }
  return ""
}

proc instances_of {master} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}

# Macro corners sit on 0.432 um in x and 2.16 um in y, where sites, rows and
# the M4/M5 tracks meet, so that every SRAM pin lies on a routing track.
proc on_grid {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}

# Rows are cut out of the keep-outs rather than covered by blockages, so the
# taps and end caps land at the new row ends outside them.
proc keep_out {x1 y1 x2 y2} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set left [expr {round($x1 * $micron)}]
  set right [expr {round($x2 * $micron)}]
  set bottom [expr {round($y1 * $micron)}]
  set top [expr {round($y2 * $micron)}]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $bottom || [$box yMin] >= $top || [$box xMax] <= $left || [$box xMin] >= $right} {
      continue
    }
    set site [$row getSite]
    set step [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    set row_left [$box xMin]
    set row_right [$box xMax]
    set y [$box yMin]
    odb::dbRow_destroy $row
    set west_sites [expr {($left - $row_left) / $step}]
    if {$west_sites > 0} {
      odb::dbRow_create $block ${name}_west $site $row_left $y $orient HORIZONTAL $west_sites $step
    }
    set east_start [expr {$row_left + int(ceil(double($right - $row_left) / $step)) * $step}]
    set east_sites [expr {($row_right - $east_start) / $step}]
    if {$east_sites > 0} {
      odb::dbRow_create $block ${name}_east $site $east_start $y $orient HORIZONTAL $east_sites $step
    }
  }
}
