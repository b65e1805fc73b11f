set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
set_propagated_clock [all_clocks]

# GLOBAL ROUTE
# The settings of the routing stage, so that the grid holds the congestion
# that the stage saw on the same database.
set_dont_use $::env(PLACE_DONT_USE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
global_route -congestion_report_file $::env(CONGESTION_REPORT)

# GCELL TABLE
# One line a gcell: its box in database units, then capacity and usage of
# each routing layer. Usage counts the tracks that the adjustment and the
# blockages take, so a gcell overflows where usage exceeds capacity.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set lowest [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
set highest [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
set layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= $lowest && [$layer getRoutingLevel] <= $highest} {
    lappend layers $layer
  }
}

set grid [$block getGCellGrid]
set die [$block getDieArea]
set xs [concat [$grid getGridX] [$die xMax]]
set ys [concat [$grid getGridY] [$die yMax]]
set table [open $::env(GCELL_FILE) w]
puts $table "layers [lmap layer $layers {$layer getName}]"
for {set i 0} {$i < [llength $xs] - 1} {incr i} {
  for {set j 0} {$j < [llength $ys] - 1} {incr j} {
    set line [list [lindex $xs $i] [lindex $ys $j] [lindex $xs $i+1] [lindex $ys $j+1]]
    foreach layer $layers {
      lappend line [expr {int([$grid getCapacity $layer $i $j])}] [expr {int([$grid getUsage $layer $i $j])}]
    }
    puts $table $line
  }
}
close $table
