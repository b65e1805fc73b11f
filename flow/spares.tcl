# Spare cells for metal-only fixes. Each cluster holds one cell of every kind
# in SPARE_KINDS on three stacked rows, with every input on the cluster's own
# tie cell and every output open. The clusters are spread by a k-centre fit
# over the free rows, so that logic anywhere in the level lies near one. They
# are fixed before global placement, and every later stage leaves them alone.

# FREE ROW SPANS
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
}
set rows [lsort -integer -index 1 [lsort -integer -index 0 $rows]]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Placed cells (taps, end caps, macros) block the spans they cover.
array set taken {}
proc take_span {y left right} {
  global taken
  lappend taken($y) [list $left $right]
}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach row $rows {
    set y [lindex $row 1]
    if {$y >= [$box yMin] && $y < [$box yMax]} {
      take_span $y [$box xMin] [$box xMax]
    }
  }
}

proc span_free {y left right} {
  global taken rows
  set inside 0
  foreach row $rows {
    if {[lindex $row 1] == $y && $left >= [lindex $row 0] && $right <= [lindex $row 2]} {
      set inside 1
      break
    }
  }
  if {!$inside} {
    return 0
  }
  if {[info exists taken($y)]} {
    foreach span $taken($y) {
      if {$left < [lindex $span 1] && $right > [lindex $span 0]} {
        return 0
      }
    }
  }
  return 1
}

# CLUSTER CENTRES
# Farthest-point start from one sample, then each centre moves to the middle
# of the samples nearest to it, which shrinks the largest distance. Each fit
# starts from another sample, and the one with the smallest largest distance
# is kept.
proc farthest_point_fit {samples clusters first {fixed {}}} {
  set centres [list [lindex $samples $first]]
  if {[llength $fixed]} {
    set centres [list $fixed [lindex $samples $first]]
  }
  set nearest {}
  foreach point $samples {
    set distance 1e30
    foreach centre $centres {
      set distance [expr {min($distance, hypot([lindex $point 0] - [lindex $centre 0], [lindex $point 1] - [lindex $centre 1]))}]
    }
    lappend nearest $distance
  }
  while {[llength $centres] < $clusters} {
    set far 0
    for {set i 1} {$i < [llength $samples]} {incr i} {
      if {[lindex $nearest $i] > [lindex $nearest $far]} {
        set far $i
      }
    }
    set centre [lindex $samples $far]
    lappend centres $centre
    set updated {}
    foreach point $samples distance $nearest {
      lappend updated [expr {min($distance, hypot([lindex $point 0] - [lindex $centre 0], [lindex $point 1] - [lindex $centre 1]))}]
    }
    set nearest $updated
  }
  for {set pass 0} {$pass < 15} {incr pass} {
    array unset bounds
    foreach point $samples {
      lassign $point px py
      set best 0
      set best_distance 1e30
      set index 0
      foreach centre $centres {
        set distance [expr {($px - [lindex $centre 0]) ** 2 + ($py - [lindex $centre 1]) ** 2}]
        if {$distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
        incr index
      }
      if {[info exists bounds($best)]} {
        lassign $bounds($best) x1 y1 x2 y2
        set bounds($best) [list [expr {min($x1, $px)}] [expr {min($y1, $py)}] [expr {max($x2, $px)}] [expr {max($y2, $py)}]]
      } else {
        set bounds($best) [list $px $py $px $py]
      }
    }
    set moved {}
    set index 0
    foreach centre $centres {
      if {$index == 0 && [llength $fixed]} {
        lappend moved $centre
      } elseif {[info exists bounds($index)]} {
        lassign $bounds($index) x1 y1 x2 y2
        lappend moved [list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]]
      } else {
        lappend moved $centre
      }
      incr index
    }
    set centres $moved
  }
  set radius 0
  foreach point $samples {
    set distance 1e30
    foreach centre $centres {
      set distance [expr {min($distance, hypot([lindex $point 0] - [lindex $centre 0], [lindex $point 1] - [lindex $centre 1]))}]
    }
    set radius [expr {max($radius, $distance)}]
  }
  return [list $radius $centres]
}

# Every other row is sampled every 2 um, so that strips of a few rows
# between macros count too. The landscape's and the memory derivative's rows
# are cut into two or three spans at most heights, where taking every other
# span left the whole east side of the stacks unsampled, so there every span
# of every other row height is taken.
set samples {}
set sample_step [expr {round(2.0 * $micron)}]
set row_index 0
set first_y [lindex $rows 0 1]
foreach row $rows {
  lassign $row left y right
  if {$variant in {landscape rf64}} {
    if {(($y - $first_y) / $row_height) % 2 == 0} {
      continue
    }
  } elseif {[incr row_index] % 2 != 0} {
    continue
  }
  for {set x [expr {$left + $sample_step / 2}]} {$x < $right} {incr x $sample_step} {
    lappend samples [list $x [expr {$y + $row_height / 2}]]
  }
}
# BLOCK PINS
# A metal-only fix in the top that gates an input of a block joins that pin,
# so one cluster stands 2 um below the middle of the pins named in SPARE_PINS
# (the block, then its pin patterns), and the fit places the others around it.
set fixed {}
if {[info exists ::env(SPARE_PINS)] && $::env(SPARE_PINS) ne ""} {
  set patterns [lassign $::env(SPARE_PINS) pin_block]
  set block_inst [$block findInst $pin_block]
  if {$block_inst eq "NULL"} {
    error "no block $pin_block for the spare pins"
  }
  set pin_x 0.0
  set pin_y 0.0
  set pin_count 0
  foreach iterm [$block_inst getITerms] {
    set name [[$iterm getMTerm] getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set box [$iterm getBBox]
        set pin_x [expr {$pin_x + ([$box xMin] + [$box xMax]) / 2.0}]
        set pin_y [expr {$pin_y + ([$box yMin] + [$box yMax]) / 2.0}]
        incr pin_count
        break
      }
    }
  }
  if {$pin_count == 0} {
    error "no pin of $pin_block matches the spare pins $patterns"
  }
  set fixed [list [expr {round($pin_x / $pin_count)}] [expr {round($pin_y / $pin_count - 2.0 * $micron)}]]
  puts [format "spare cluster beside %d pins of %s at (%.2f, %.2f) um" $pin_count $pin_block \
    [expr {[lindex $fixed 0] / $micron}] [expr {[lindex $fixed 1] / $micron}]]
}

set fits $::env(SPARE_FITS)
set best ""
for {set fit 0} {$fit < $fits} {incr fit} {
  set result [farthest_point_fit $samples $::env(SPARE_CLUSTERS) [expr {$fit * [llength $samples] / $fits}] $fixed]
  if {$best eq "" || [lindex $result 0] < [lindex $best 0]} {
    set best $result
  }
}
lassign $best radius centres

puts [format "spare clusters: %d, free rows within %.2f um of a centre" [llength $centres] [expr {$radius / $micron}]]

# CLUSTER CELLS
# Registers and clock gate on the lowest row, the wide gates above them and
# the small ones on top, so that each row is about 2.4 um long.
set layers {}
foreach group $::env(SPARE_ROWS) {
  set layer {}
  foreach kind [split $group ,] {
    set master_name ""
    foreach entry $::env(SPARE_KINDS) {
      lassign [split $entry :] name cell
      if {$name eq $kind} {
        set master_name $cell
      }
    }
    set master [[ord::get_db] findMaster $master_name]
    if {$master_name eq "" || $master eq "NULL"} {
      error "no master for spare kind $kind"
    }
    lappend layer [list $kind $master]
  }
  lappend layers $layer
}
set widths {}
foreach layer $layers {
  set width 0
  foreach cell $layer {
    incr width [[lindex $cell 1] getWidth]
  }
  lappend widths $width
}
set cluster_width [tcl::mathfunc::max {*}$widths]

# Row ys in order, so that a cluster takes three neighbouring rows.
set row_ys [lsort -integer -unique [lmap row $rows {lindex $row 1}]]
set site_width [lindex [lindex $rows 0] 4]
set row_orient {}
foreach row $rows {
  dict set row_orient [lindex $row 1] [lindex $row 3]
}

proc cluster_fits {x base} {
  global row_ys widths row_height
  set index [lsearch -exact -integer $row_ys $base]
  foreach width $widths offset {0 1 2} {
    set y [lindex $row_ys [expr {$index + $offset}]]
    if {$y eq "" || $y != $base + $offset * $row_height} {
      return 0
    }
    if {![span_free $y $x [expr {$x + $width}]]} {
      return 0
    }
  }
  return 1
}

set sorted [lsort -real -index 0 [lsort -real -index 1 $centres]]
set tie_master [[ord::get_db] findMaster $::env(SPARE_TIE)]
set placed 0
set number 0
foreach centre $sorted {
  lassign $centre cx cy
  set x0 [expr {round(($cx - $cluster_width / 2.0) / $site_width) * $site_width}]
  set y0 [expr {$cy - 1.5 * $row_height}]
  set base_index 0
  foreach y $row_ys {
    if {abs($y - $y0) < abs([lindex $row_ys $base_index] - $y0)} {
      set base_index [lsearch -exact -integer $row_ys $y]
    }
  }
  # Candidate places nearest the centre first, within 12 rows and 8 um.
  set candidates {}
  for {set offset -12} {$offset <= 12} {incr offset} {
    set base [lindex $row_ys [expr {$base_index + $offset}]]
    if {$base eq ""} {
      continue
    }
    for {set step -150} {$step <= 150} {incr step} {
      set x [expr {$x0 + $step * $site_width}]
      lappend candidates [list [expr {hypot($x - $x0, $base - $y0)}] $x $base]
    }
  }
  set found ""
  foreach candidate [lsort -real -index 0 $candidates] {
    lassign $candidate distance x base
    if {[cluster_fits $x $base]} {
      set found [list $x $base]
      break
    }
  }
  if {$found eq ""} {
    error [format "no room for a spare cluster near (%.2f, %.2f) um" [expr {$cx / $micron}] [expr {$cy / $micron}]]
  }
  lassign $found x base
  set name [format "spare_%02d" $number]
  incr number
  set tie_net [odb::dbNet_create $block ${name}_high]
  $tie_net setSigType SIGNAL
  set cells {}
  foreach layer $layers offset {0 1 2} {
    set y [expr {$base + $offset * $row_height}]
    set orient [expr {[dict get $row_orient $y] eq "R0" ? "R0" : "MX"}]
    set cx $x
    foreach cell $layer {
      lassign $cell kind master
      set inst [odb::dbInst_create $block $master ${name}_$kind]
      $inst setOrient $orient
      $inst setLocation $cx $y
      $inst setPlacementStatus FIRM
      take_span $y $cx [expr {$cx + [$master getWidth]}]
      incr cx [$master getWidth]
      lappend cells $inst
    }
  }
  # The tie cell takes the first free site east of the lowest row, or, where
  # a macro closes that row within a cluster's width, the first one west of it.
  set tie [odb::dbInst_create $block $tie_master ${name}_tie]
  set tie_width [$tie_master getWidth]
  set tie_x [expr {$x + [lindex $widths 0]}]
  while {![span_free $base $tie_x [expr {$tie_x + $tie_width}]] && $tie_x < $x + 2 * $cluster_width} {
    incr tie_x $site_width
  }
  if {![span_free $base $tie_x [expr {$tie_x + $tie_width}]]} {
    set tie_x [expr {$x - $tie_width}]
    while {![span_free $base $tie_x [expr {$tie_x + $tie_width}]] && $tie_x > $x - $cluster_width} {
      incr tie_x -$site_width
    }
  }
  if {![span_free $base $tie_x [expr {$tie_x + $tie_width}]]} {
    error [format "no room for the tie cell of %s" $name]
  }
  $tie setOrient [expr {[dict get $row_orient $base] eq "R0" ? "R0" : "MX"}]
  $tie setLocation $tie_x $base
  $tie setPlacementStatus FIRM
  take_span $base $tie_x [expr {$tie_x + $tie_width}]
  foreach iterm [$tie getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $tie_net
    }
  }
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $tie_net
      }
    }
  }
  foreach inst [concat $cells [list $tie]] {
    $inst setDoNotTouch 1
  }
  $tie_net setDoNotTouch 1
  incr placed [expr {[llength $cells] + 1}]
}
puts "spare cells placed: $placed in $number clusters"
