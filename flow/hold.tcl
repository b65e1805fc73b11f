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
