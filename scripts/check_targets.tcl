set level $::env(TARGET_LEVEL)
set variant [expr {[info exists ::env(VARIANT)] ? $::env(VARIANT) : "base"}]
if {$variant ni {base landscape rf64}} {
  error "unknown variant $variant"
}
set def_file $::env(TARGET_DEF)
set settings_file [expr {[info exists ::env(TARGET_SETTINGS)] ? $::env(TARGET_SETTINGS) : "flow/settings.mk"}]
set faults 0

proc verdict {name ok text} {
  global faults
  if {$ok} {
    puts [format "PASS  %-14s %s" $name $text]
  } else {
    puts [format "FAIL  %-14s %s" $name $text]
    incr faults
  }
}

# FLOW SETTINGS
set settings {}
set handle [open $settings_file]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$} $line -> key value]} {
    dict set settings $key $value
  }
}
close $handle
proc setting {key} {
  global settings settings_file
  if {![dict exists $settings $key]} {
    error "$settings_file sets no $key"
  }
  return [dict get $settings $key]
}

# LAYOUT
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(TARGET_MACRO_LEFS)] {
  read_lef $lef
}
read_def $def_file
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]

proc um {value} {
  global micron
  return [expr {$value / $micron}]
}

proc area_um2 {box} {
  return [expr {[um [$box dx]] * [um [$box dy]]}]
}

# OUTLINE
if {$level eq "toa_top" && $variant in {base rf64}} {
  set ratio [expr {double([$die dy]) / [$die dx]}]
  verdict aspect [expr {abs($ratio - 1.6) <= 0.016}] \
    [format "die %.2f x %.2f um, height over width %.3f (1.6, long side west)" [um [$die dx]] [um [$die dy]] $ratio]
}
# The derivative: width twice the height within 2%, long side south.
if {$level eq "toa_top" && $variant eq "landscape"} {
  set ratio [expr {double([$die dx]) / [$die dy]}]
  verdict aspect [expr {abs($ratio - 2.0) <= 0.04}] \
    [format "die %.3f x %.3f um, width over height %.4f (2, long side south)" [um [$die dx]] [um [$die dy]] $ratio]
}

# UTILIZATION
# Cells, taps and SRAMs over the core, as sign-off counts it. At the top a
# hardened partition counts with the cells and SRAMs of its own placed
# DEF, so the figure is that of the whole design; the top's own region is
# reported beside it. Placement repair and taps add to the floorplan's
# figure, so the placed design may lie up to ten points above the flow's
# starting utilization.
proc master_area {master} {
  return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

proc def_area {file} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  set start [string first "\nCOMPONENTS " $text]
  set text [string range $text $start [string first "\nEND COMPONENTS" $text $start]]
  set area 0.0
  foreach {match master} [regexp -all -inline -line {^\s*-\s+\S+\s+(\S+)} $text] {
    set found [[ord::get_db] findMaster $master]
    if {$found eq "NULL"} {
      error "$file: no LEF for $master"
    }
    set area [expr {$area + [master_area $found]}]
  }
  return $area
}

set start [setting CORE_UTILIZATION]
set partitions {}
if {[info exists ::env(TARGET_PARTITIONS)]} {
  set partitions $::env(TARGET_PARTITIONS)
}
set own 0.0
set inside 0.0
set region [area_um2 $core]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[dict exists $partitions [$master getName]]} {
    set region [expr {$region - [master_area $master]}]
    set inside [expr {$inside + [def_area [dict get $partitions [$master getName]]]}]
  } else {
    set own [expr {$own + [master_area $master]}]
  }
}
set utilization [expr {($own + $inside) / [area_um2 $core]}]
set text [format "placed %.1f%%, flow starts at %.0f%% (target 53%%)" [expr {100 * $utilization}] [expr {100 * $start}]]
if {[dict size $partitions]} {
  append text [format ", the top's own region %.1f%%" [expr {100 * $own / $region}]]
}
# The derivative's solver die is cut from the top's locked area, and its
# netlist starts at 62.6% there (flow/outline.tcl). At the top the figure
# follows the solver's die and is printed, not judged.
if {$level eq "toa_top"} {
  puts [format "INFO  %-14s %s" utilization $text]
} elseif {$variant eq "landscape"} {
  verdict utilization [expr {$start == 0.53 && $utilization >= 0.60 && $utilization <= 0.73}] \
    "$text, the derivative's outline starts at 62.6%"
} else {
  verdict utilization [expr {$start == 0.53 && $utilization >= 0.50 && $utilization <= 0.63}] $text
}

# MACROS
set side_halo [um [expr {round(1.08 * $micron)}]]
# The memory derivative's cuts have 210 pins on 28 um and keep 2.592 um.
set pin_halo [um [expr {round(($variant eq "rf64" ? 2.592 : 2.16) * $micron)}]]

# Side of the macro that holds its signal pins, as placed.
proc pin_side {inst} {
  set box [$inst getBBox]
  set count {west 0 east 0 south 0 north 0}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set gaps [list [expr {$x - [$box xMin]}] west [expr {[$box xMax] - $x}] east \
      [expr {$y - [$box yMin]}] south [expr {[$box yMax] - $y}] north]
    dict incr count [lindex [lsort -integer -stride 2 -index 0 $gaps] 1]
  }
  return [lindex [lsort -integer -decreasing -stride 2 -index 1 $count] 0]
}

set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } elseif {[[$inst getMaster] getType] ne "CORE_WELLTAP" && ![string match TAPCELL* [[$inst getMaster] getName]]} {
    lappend cells $inst
  }
}

# Every SRAM stands in R0 or MY, with its pins on a side.
set wrong {}
foreach inst $macros {
  if {[$inst getOrient] ni {R0 MY}} {
    lappend wrong "[$inst getName] [$inst getOrient]"
  }
}
verdict orientation [expr {[llength $macros] > 0 && ![llength $wrong]}] \
  "[llength $macros] macros, R0 or MY [join $wrong {, }]"

# Strips of 1.08 um along each SRAM edge, and 2.16 um along the pin side,
# hold no cell but taps. Corners are left to the placer, since no pin or
# strap via lands there. The channel round a partition is meant for clamps
# and buffers.
set crowded {}
foreach inst $macros {
  if {[dict exists $partitions [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  set side [pin_side $inst]
  set west [expr {round(($side eq "west" ? $pin_halo : $side_halo) * $micron)}]
  set east [expr {round(($side eq "east" ? $pin_halo : $side_halo) * $micron)}]
  set south [expr {round(($side eq "south" ? $pin_halo : $side_halo) * $micron)}]
  set north [expr {round(($side eq "north" ? $pin_halo : $side_halo) * $micron)}]
  set strips [list \
    [list [expr {[$box xMin] - $west}] [$box yMin] [$box xMin] [$box yMax]] \
    [list [$box xMax] [$box yMin] [expr {[$box xMax] + $east}] [$box yMax]] \
    [list [$box xMin] [expr {[$box yMin] - $south}] [$box xMax] [$box yMin]] \
    [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $north}]]]
  set inside 0
  foreach cell $cells {
    set other [$cell getBBox]
    foreach strip $strips {
      lassign $strip x1 y1 x2 y2
      if {[$other xMin] < $x2 && [$other xMax] > $x1 && [$other yMin] < $y2 && [$other yMax] > $y1} {
        incr inside
        break
      }
    }
  }
  if {$inside} {
    lappend crowded "[$inst getName] ($inside on the $side pin side)"
  }
}
verdict halos [expr {[llength $macros] > 0 && ![llength $crowded]}] \
  [format "1.08 um strips, %.3f um on the pin side %s" $pin_halo [join $crowded {, }]]

# PINS
proc edge_of {bterm} {
  global die
  set box [lindex [$bterm getBPins] 0]
  if {$box eq ""} {
    return none
  }
  set shape [lindex [$box getBoxes] 0]
  set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
  set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
  set gaps [list [expr {$x - [$die xMin]}] west [expr {[$die xMax] - $x}] east \
    [expr {$y - [$die yMin]}] south [expr {[$die yMax] - $y}] north]
  return [lindex [lsort -integer -stride 2 -index 0 $gaps] 1]
}

if {$variant eq "landscape" && $level eq "toa_solver"} {
  set sides {csi_rd_* south clk south * east}
} elseif {$variant eq "landscape"} {
  set sides {csi_* south clk south rst_n south res_* north * east}
} elseif {$level eq "toa_solver"} {
  set sides {csi_rd_* west * south}
} else {
  set sides {csi_* west clk west rst_n west res_* east * south}
}
set misplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  foreach {pattern side} $sides {
    if {[string match $pattern $name]} {
      break
    }
  }
  set edge [edge_of $bterm]
  if {$edge ne $side} {
    lappend misplaced "$name $edge"
  }
}
verdict pins [expr {![llength $misplaced]}] \
  "[llength [$block getBTerms]] ports on their edges [lrange $misplaced 0 9]"

# SCAN CHAINS
proc scan_flop {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}

# Port that clocks a flop, through buffers, inverters and clock gates.
proc clock_root {inst} {
  set iterm [$inst findITerm CLK]
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set iterm [$driver findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$driver findITerm A]
    }
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

proc repeater {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

# Scan inputs and block pins reached from a net through buffers and inverters.
proc scan_sinks {net} {
  set found {}
  set todo [list $net]
  while {[llength $todo]} {
    set todo [lassign $todo net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {[scan_flop $inst] && $pin eq "SI"} {
        lappend found $inst
      } elseif {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
        lappend found "$inst $pin"
      } elseif {[repeater $inst]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend todo [$out getNet]
          }
        }
      }
    }
  }
  return $found
}

# Whether a port is reached from a net through buffers and inverters and
# at most three other cells, such as a clamp.
proc reaches_port {net port} {
  set front [list [list $net 0]]
  set seen [dict create [$net getId] 1]
  while {[llength $front]} {
    set front [lassign $front entry]
    lassign $entry net depth
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} {
        return 1
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock] || [[$inst getMaster] isSequential]} {
        continue
      }
      set next [expr {[repeater $inst] ? $depth : $depth + 1}]
      if {$next > 3} {
        continue
      }
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL" && ![dict exists $seen [[$out getNet] getId]]} {
          dict set seen [[$out getNet] getId] 1
          lappend front [list [$out getNet] $next]
        }
      }
    }
  }
  return 0
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

set chain_faults {}
set chained {}
set lengths {}
set inputs [lsort -dictionary [lmap bterm [$block getBTerms] {
  expr {[string match scan_in* [$bterm getName]] ? [$bterm getName] : [continue]}
}]]
foreach input $inputs {
  set index [string range $input [string length scan_in] end]
  set output scan_out$index
  set net [[$block findBTerm $input] getNet]
  set clocks {}
  set length 0
  set through_block 0
  set last ""
  while {$net ne "NULL"} {
    set sinks [scan_sinks $net]
    if {[llength $sinks] == 0} {
      break
    }
    if {[llength $sinks] > 1} {
      lappend chain_faults "$input forks at [[lindex $sinks 0] getName]"
      break
    }
    lassign [lindex $sinks 0] inst block_pin
    if {$block_pin ne ""} {
      set through_block 1
      set net [[$inst findITerm [string map {scan_in scan_out} $block_pin]] getNet]
      set last ""
      continue
    }
    if {[dict exists $chained [$inst getName]]} {
      lappend chain_faults "$input loops at [$inst getName]"
      break
    }
    dict set chained [$inst getName] $input
    dict set clocks [clock_root $inst] 1
    incr length
    set last [$inst getName]
    set net [output_net $inst]
  }
  if {$net eq "NULL" || ![reaches_port $net $output]} {
    lappend chain_faults "$input does not reach $output"
  }
  if {[dict size $clocks] > 1} {
    lappend chain_faults "$input mixes clocks [dict keys $clocks]"
  }
  if {$through_block && $length > 0} {
    lappend chain_faults "$input mixes the block's flops with $length of the top's"
  }
  # The last flop of a chain must not be the first stage of a synchronizer.
  if {[regexp {(^|[/.])stage([$\[_]|$)} $last]} {
    lappend chain_faults "$input ends on synchronizer stage $last"
  }
  lappend lengths "$input:$length[expr {$through_block ? {+block} : {}}]"
}
set loose 0
set plain 0
foreach inst [$block getInsts] {
  if {[scan_flop $inst] && ![dict exists $chained [$inst getName]]} {
    incr loose
  }
  if {[string match DFFHQN* [[$inst getMaster] getName]]} {
    incr plain
  }
}
if {$loose} {
  lappend chain_faults "$loose scan flops in no chain"
}
if {$plain} {
  lappend chain_faults "$plain plain flops not swapped"
}
verdict chains [expr {[llength $inputs] > 0 && ![llength $chain_faults]}] \
  "[llength $inputs] chains ([join $lengths { }]) [join $chain_faults {; }]"

# ROUTING LAYERS
# Signals on M1 to M7. The solver's own grid ends at M7, and the top's
# grids reach M9.
set lowest [setting MIN_ROUTING_LAYER]
set highest [setting MAX_ROUTING_LAYER]
set tech [ord::get_db_tech]
proc level_of {name} {
  global tech
  return [[$tech findLayer $name] getRoutingLevel]
}
set above {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      set layer [$wire getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > [level_of [expr {$level eq "toa_solver" ? "M7" : "M9"}]]} {
        dict set above [$net getName] [$layer getName]
      }
    }
  }
}
set handle [open $def_file]
set text [read $handle]
close $handle
set signal_layers {}
set nets_start [string first "\nNETS " $text]
if {$nets_start >= 0} {
  set nets_text [string range $text $nets_start [string first "\nEND NETS" $text $nets_start]]
  foreach {match layer} [regexp -all -inline {(?:ROUTED|NEW)\s+(M\d+)} $nets_text] {
    dict set signal_layers $layer 1
  }
}
set high_signals [lmap layer [dict keys $signal_layers] {
  expr {[level_of $layer] > [level_of M7] ? $layer : [continue]}
}]
verdict layers [expr {[level_of $lowest] >= 1 && [level_of $highest] == [level_of M7]
    && ![dict size $above] && ![llength $high_signals]}] \
  "signals $lowest to $highest, wired on [lsort [dict keys $signal_layers]] [dict keys $above] $high_signals"

if {$faults} {
  puts "$faults target checks failed"
  exit 1
}
puts "every target check passed"
exit 0
