set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
set_propagated_clock [all_clocks]
set results $::env(RESULTS_DIR)
set reports $results/reports
file mkdir $reports
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# CHANGE LIST
# The change list names spares by kind and says what each pin joins. A
# source is an existing net, or LABEL/PIN for the output of a spare of the
# same list. Every net is looked up on the base, before anything moves.
set ::eco_spares {}
set ::eco_kinds [dict create]
set ::eco_joins {}
set ::eco_moves {}

proc spare {label kind} {
  if {[dict exists $::eco_kinds $label]} {
    error "spare $label is declared twice"
  }
  dict set ::eco_kinds $label $kind
  lappend ::eco_spares $label
}

proc pin_net {instance pin} {
  set inst [[ord::get_db_block] findInst $instance]
  if {$inst eq "NULL"} {
    error "no instance $instance"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "$instance/$pin is on no net"
  }
  return [[$iterm getNet] getName]
}

proc join_input {label pin source} {
  lappend ::eco_joins [list $label $pin $source]
}

proc move_input {instance pin source} {
  lappend ::eco_moves [list $instance $pin $source]
}

source $::env(ECO_CHANGES)

# SLACK BEFORE
read_spef $::env(BASE_SPEF)
set slack_before [list [worst_slack -max] [worst_slack -min]]

# SPARE CHOICE
# A spare is free while every input is on a tie cell and no output is on a
# net. Each spare of the list is anchored at the mean place of the cells it
# joins (the driver of each source net and each cell whose input it takes),
# with a spare of the same list counting at its own anchor, and takes the
# nearest free spare of its kind to that anchor.
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A pin of a hardened block counts at its own shapes, since the block's
# centre may lie far from its pins.
proc pin_place {iterm} {
  if {![[[$iterm getInst] getMaster] isBlock]} {
    return [centre [$iterm getInst]]
  }
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc is_tie {net} {
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

proc is_free {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      if {![is_tie [$iterm getNet]]} {
        return 0
      }
    } elseif {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return 0
    }
  }
  return 1
}

set free [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_\d+_([a-z0-9]+)$} [$inst getName] -> kind] && [is_free $inst]} {
    dict lappend free $kind $inst
  }
}

# Pins that each spare joins, as places of fixed cells or labels of spares.
set fixed_places [dict create]
set spare_links [dict create]
proc source_place {source} {
  if {[regexp {^([^/]+)/([A-Z0-9]+)$} $source -> label pin] && [dict exists $::eco_kinds $label]} {
    return [list spare $label]
  }
  set net [[ord::get_db_block] findNet $source]
  if {$net eq "NULL"} {
    error "no net $source"
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      # A hardened block's output is on its own rail, and in the top only
      # its clamped copy may be read.
      if {[[[$iterm getInst] getMaster] isBlock]} {
        error "net $source comes straight from [[$iterm getInst] getName]/[[$iterm getMTerm] getName]: take its clamped copy"
      }
      lappend drivers $iterm
    }
  }
  if {[llength $drivers] != 1} {
    error "net $source has [llength $drivers] drivers"
  }
  return [list fixed [lindex $drivers 0]]
}

set fixed_cells [dict create]
foreach label $::eco_spares {
  dict set fixed_places $label {}
  dict set fixed_cells $label {}
  dict set spare_links $label {}
}
foreach entry $::eco_joins {
  lassign $entry label pin source
  lassign [source_place $source] kind place
  if {$kind eq "spare"} {
    dict lappend spare_links $label $place
    dict lappend spare_links $place $label
  } else {
    dict lappend fixed_places $label [pin_place $place]
    dict lappend fixed_cells $label [$place getInst]
  }
}
foreach entry $::eco_moves {
  lassign $entry instance pin source
  lassign [source_place $source] kind label
  set inst [$block findInst $instance]
  if {$inst eq "NULL"} {
    error "no instance $instance"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "$instance has no pin $pin"
  }
  dict lappend fixed_places $label [pin_place $iterm]
  dict lappend fixed_cells $label $inst
}

proc mean {places} {
  set x 0
  set y 0
  foreach place $places {
    set x [expr {$x + [lindex $place 0]}]
    set y [expr {$y + [lindex $place 1]}]
  }
  return [list [expr {$x / [llength $places]}] [expr {$y / [llength $places]}]]
}

set all_fixed {}
dict for {label places} $fixed_places {
  lappend all_fixed {*}$places
}
set anchors [dict create]
foreach label $::eco_spares {
  set places [dict get $fixed_places $label]
  dict set anchors $label [mean [expr {[llength $places] ? $places : $all_fixed}]]
}
for {set round 0} {$round < 8} {incr round} {
  set next [dict create]
  foreach label $::eco_spares {
    set places [dict get $fixed_places $label]
    foreach other [dict get $spare_links $label] {
      lappend places [dict get $anchors $other]
    }
    dict set next $label [mean [expr {[llength $places] ? $places : $all_fixed}]]
  }
  set anchors $next
}

# SUPPLY GUARD
# Every spare of a change must stand on the level's own rail (ECO_RAIL: VDD in
# the top, VDD_SR in the solver), so that an always-on function never lands on
# the switched rail. A cell that the change joins must be on it too, but for a
# hardened block, whose inputs are fed across its edge.
proc supply {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "POWER"} {
      continue
    }
    if {[$iterm getNet] eq "NULL"} {
      error "power pin [$inst getName]/[[$iterm getMTerm] getName] is on no net"
    }
    lappend nets [[$iterm getNet] getName]
  }
  set nets [lsort -unique $nets]
  if {[llength $nets] != 1} {
    error "[$inst getName] has [llength $nets] power nets ([join $nets {, }])"
  }
  return [lindex $nets 0]
}

set rail $::env(ECO_RAIL)
if {[$block findNet $rail] eq "NULL"} {
  error "no net $rail, the rail of the level's spares"
}
dict for {label cells} $fixed_cells {
  foreach inst $cells {
    if {![[$inst getMaster] isBlock] && [supply $inst] ne $rail} {
      error "$label joins [$inst getName], which is on [supply $inst], not on the level's rail $rail"
    }
  }
}

set picked [dict create]
set used {}
foreach label $::eco_spares {
  set kind [dict get $::eco_kinds $label]
  lassign [dict get $anchors $label] x y
  if {![dict exists $free $kind]} {
    error "no free spare of kind $kind for $label"
  }
  set best ""
  set best_distance 0
  foreach inst [dict get $free $kind] {
    if {$inst in $used} {
      continue
    }
    set spare_rail [supply $inst]
    if {$spare_rail ne $rail} {
      puts "spare [$inst getName] skipped for $label: its power pin is on $spare_rail, not $rail"
      continue
    }
    lassign [centre $inst] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no free spare of kind $kind on $rail for $label"
  }
  lappend used $best
  dict set picked $label $best
}

# A change list that only tries the choice ends here, with each pick, its
# supply, and its distances to its anchor and to each place it joins, in the
# order of the change list's joins and moves.
if {[info exists ::env(ECO_CHOICE_ONLY)] && $::env(ECO_CHOICE_ONLY) ne ""} {
  set out [open $reports/eco_choice.txt w]
  dict for {label inst} $picked {
    set place [centre $inst]
    set reach {}
    foreach other [dict get $fixed_places $label] {
      lappend reach [format "%.3f" [expr {double(abs([lindex $place 0] - [lindex $other 0]) \
        + abs([lindex $place 1] - [lindex $other 1])) / $micron}]]
    }
    lassign [dict get $anchors $label] x y
    puts $out [format "choice %s %s %s %s anchor %.3f joined %s" $label [dict get $::eco_kinds $label] [$inst getName] \
      [supply $inst] [expr {double(abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y)) / $micron}] [join $reach " "]]
  }
  close $out
  exit 0
}

# REWIRING
# Only the pins named are taken off the tie net; the others stay tied. The
# spares, their tie nets and some nets of the base are dont_touch, which
# also guards them against netlist edits, so the mark is lifted for the edit
# and set again after it.
set touched {}
proc touch {net} {
  if {$net ni $::touched} {
    lappend ::touched $net
  }
}

set marked {}
proc lift_mark {object} {
  if {$object ne "NULL" && [$object isDoNotTouch]} {
    $object setDoNotTouch 0
    lappend ::marked $object
  }
}

set output_nets [dict create]
proc source_net {source} {
  global picked output_nets
  if {[regexp {^([^/]+)/([A-Z0-9]+)$} $source -> label pin] && [dict exists $::eco_kinds $label]} {
    if {![dict exists $output_nets $source]} {
      set net [odb::dbNet_create [ord::get_db_block] eco_${label}]
      if {$net eq "NULL"} {
        error "net eco_${label} exists already"
      }
      set iterm [[dict get $picked $label] findITerm $pin]
      if {$iterm eq "NULL" || ![$iterm isOutputSignal]} {
        error "$label has no output $pin"
      }
      $iterm connect $net
      touch $net
      dict set output_nets $source $net
    }
    return [dict get $output_nets $source]
  }
  set net [[ord::get_db_block] findNet $source]
  lift_mark $net
  return $net
}

proc rewire {iterm net} {
  lift_mark [$iterm getInst]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lift_mark $old
    touch $old
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}

dict for {label inst} $picked {
  lift_mark $inst
}

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
global_route -start_incremental

set record [open $reports/eco_changes.txt w]
foreach entry $::eco_joins {
  lassign $entry label pin source
  set inst [dict get $picked $label]
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || ![$iterm isInputSignal]} {
    error "$label ([$inst getName]) has no input $pin"
  }
  set tie [$iterm getNet]
  if {![is_tie $tie]} {
    error "$label/$pin is not on a tie net"
  }
  set net [source_net $source]
  rewire $iterm $net
  puts $record "join [$inst getName]/$pin [$net getName] (from [$tie getName])"
}
foreach entry $::eco_moves {
  lassign $entry instance pin source
  set iterm [[$block findInst $instance] findITerm $pin]
  if {$iterm eq "NULL" || ![$iterm isInputSignal]} {
    error "$instance has no input $pin"
  }
  set old [$iterm getNet]
  set net [source_net $source]
  rewire $iterm $net
  puts $record "move $instance/$pin [$old getName] to [$net getName]"
}
close $record
foreach object $marked {
  $object setDoNotTouch 1
}

set rewired {}
foreach net $::touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    lappend rewired [$net getName]
  }
}
global_route -end_incremental

# DETAILED ROUTE
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $reports/eco_drc.rpt -verbose 0
set category [$block findMarkerCategory DRC]
set markers [expr {$category eq "NULL" ? 0 : [$category getMarkerCount]}]
puts "router markers left: $markers"
check_antennas

# OUTPUTS
# The database and DEF are written before extraction, which drops the
# router's patches.
write_db $results/6_final.odb
write_def $results/6_final.def
write_verilog $results/6_final.v

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $results/6_final.spef
read_spef $results/6_final.spef
set slack_after [list [worst_slack -max] [worst_slack -min]]

# RECORD
# Each spare's distance is given to its anchor and to the farthest cell it
# joins: the driver of each of its inputs and every load of its output.
proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

set out [open $reports/eco_record.txt w]
foreach label $::eco_spares {
  set inst [dict get $picked $label]
  set place [centre $inst]
  set far 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [is_tie $net]} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] eq $inst} {
        continue
      }
      if {([$iterm isInputSignal] && [$other isOutputSignal]) || ([$iterm isOutputSignal] && [$other isInputSignal])} {
        set far [expr {max($far, [distance $place [centre [$other getInst]]])}]
      }
    }
  }
  puts $out [format "spare %s %s %s %s %.3f %.3f %.3f %.3f %s" $label [dict get $::eco_kinds $label] [$inst getName] \
    [[$inst getMaster] getName] [expr {double([lindex $place 0]) / $micron}] [expr {double([lindex $place 1]) / $micron}] \
    [expr {double([distance $place [dict get $anchors $label]]) / $micron}] [expr {double($far) / $micron}] [supply $inst]]
}
foreach net $::touched {
  puts $out "net [$net getName] [expr {[$net getName] in $rewired ? {rerouted} : {new}}]"
}
puts $out "slack_before_setup [lindex $slack_before 0]"
puts $out "slack_before_hold [lindex $slack_before 1]"
puts $out "slack_after_setup [lindex $slack_after 0]"
puts $out "slack_after_hold [lindex $slack_after 1]"
puts $out "router_markers $markers"
close $out
