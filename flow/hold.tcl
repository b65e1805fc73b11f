# Hold repair adds no cell on a net that runs from a capture SRAM straight
# into a pin of the solver (RSZ-0064, nothing inserted). Each block pin that
# still misses gets a delay cell in front of it, one a round.
proc mend_block_pins {margin cell estimate} {
  set block [ord::get_db_block]
  set added 0
  for {set round 0} {$round < 4} {incr round} {
    set pins {}
    foreach end [find_timing_paths -path_delay min -slack_max $margin -group_path_count 1000 -endpoint_path_count 1] {
      set pin [get_property $end endpoint]
      set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
      if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
        lappend pins $pin
      }
    }
    if {$pins eq ""} {
      break
    }
    foreach pin $pins {
      insert_buffer -buffer_cell $cell -load_pins $pin -buffer_name hold_block -net_name hold_block
      incr added
    }
    detailed_placement
    estimate_parasitics $estimate
  }
  puts "delay cells before block pins: $added"
}

# KEPT BUFFER TREES
# The buffers and delay cells that a port's net drives, down to the first
# cell of logic, with the nets between them.
proc buffer_tree {net} {
  set cells {}
  set nets [list [$net getName]]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
      continue
    }
    lappend cells [$inst getName]
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lassign [buffer_tree [$output getNet]] more_cells more_nets
        lappend cells {*}$more_cells
        lappend nets {*}$more_nets
      }
    }
  }
  return [list $cells $nets]
}

# Marks the trees behind the named ports dont_touch and returns them, so
# that a later repair can neither resize their cells nor add to their nets.
proc keep_port_trees {patterns} {
  set cells {}
  set nets {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[$bterm getNet] eq "NULL" || ![port_matches $patterns $name]} {
      continue
    }
    lassign [buffer_tree [$bterm getNet]] more_cells more_nets
    lappend cells {*}$more_cells
    lappend nets {*}$more_nets
  }
  if {[llength $cells]} {
    set_dont_touch [get_cells $cells]
  }
  if {[llength $nets]} {
    set_dont_touch [get_nets $nets]
  }
  puts "kept behind [join $patterns {, }]: [llength $cells] cells, [llength $nets] nets"
  return [list $cells $nets]
}

proc port_matches {patterns name} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc release_port_trees {kept} {
  lassign $kept cells nets
  if {[llength $cells]} {
    unset_dont_touch [get_cells $cells]
  }
  if {[llength $nets]} {
    unset_dont_touch [get_nets $nets]
  }
}
