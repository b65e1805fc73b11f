set views $::env(VIEWS)
set check $::env(VIEW_CHECK)
set faults 0

proc verdict {name ok text} {
  global faults
  if {$ok} {
    puts [format "PASS  %-22s %s" $name $text]
  } else {
    puts [format "FAIL  %-22s %s" $name $text]
    incr faults
  }
}

proc read_text {file} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  return $text
}

# MANIFEST
# Every file of the folder stands in the manifest with its hash, and the
# manifest names the commit and the state of the tree.
if {$check eq "manifest"} {
  set listed {}
  set commit ""
  set tree ""
  foreach line [split [read_text $views/MANIFEST] "\n"] {
    switch -regexp -matchvar match -- $line {
      {^commit ([0-9a-f]{40})$} {
        set commit [lindex $match 1]
      }
      {^tree (clean|modified)$} {
        set tree [lindex $match 1]
      }
      {^sha256 ([0-9a-f]{64}) (\S+)$} {
        dict set listed [lindex $match 2] [lindex $match 1]
      }
    }
  }
  verdict manifest [expr {$commit ne "" && $tree ne ""}] "commit [expr {$commit eq "" ? "missing" : $commit}], tree [expr {$tree eq "" ? "missing" : $tree}]"
  dict for {path hash} $listed {
    if {![file isfile $views/$path]} {
      verdict hash 0 "$path is missing"
      continue
    }
    set actual [lindex [exec sha256sum $views/$path] 0]
    verdict hash [expr {$actual eq $hash}] "$path[expr {$actual eq $hash ? "" : " has $actual, the manifest $hash"}]"
  }
  set present [lmap path [split [exec find $views -type f] "\n"] {
    string range $path [string length $views/] end
  }]
  foreach path [lsort $present] {
    if {$path ne "MANIFEST" && ![dict exists $listed $path]} {
      verdict hash 0 "$path is not in the manifest"
    }
  }
  verdict files [expr {[dict size $listed] > 0}] "[dict size $listed] files listed"
}

# LEF
# Each abstract reads with the technology LEF alone. Signal pins lie on the
# outline, supply pins on the given layers, and nothing obstructs the layers
# left free for the chip's grid.
if {$check eq "lef"} {
  read_lef $::env(TECH_LEF)
  set free_layers $::env(CHECK_FREE_LAYERS)
  foreach {design supply_layers supplies} $::env(CHECK_ABSTRACTS) {
    set file $views/lef/$design.lef
    if {[catch {read_lef $file} message]} {
      verdict lef/$design 0 "$file does not read: $message"
      continue
    }
    set master [[ord::get_db] findMaster $design]
    if {$master eq "NULL"} {
      verdict lef/$design 0 "$file has no macro $design"
      continue
    }
    set width [$master getWidth]
    set height [$master getHeight]
    set signals 0
    set off_edge {}
    foreach mterm [$master getMTerms] {
      set name [$mterm getName]
      set layers {}
      set on_edge 0
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          lappend layers [[$box getTechLayer] getName]
          if {[$box xMin] == 0 || [$box yMin] == 0 || [$box xMax] == $width || [$box yMax] == $height} {
            set on_edge 1
          }
        }
      }
      if {$name in $supplies} {
        set used [lsort -unique $layers]
        set wrong {}
        foreach layer [concat $used $supply_layers] {
          if {($layer in $used) != ($layer in $supply_layers)} {
            lappend wrong $layer
          }
        }
        verdict lef/$design/$name [expr {[llength $wrong] == 0}] \
          "[llength $layers] shapes on [join $used ,][expr {[llength $wrong] ? ", against [join $supply_layers ,]" : ""}]"
        continue
      }
      incr signals
      if {!$on_edge} {
        lappend off_edge $name
      }
    }
    verdict lef/$design/signals [expr {$signals > 0 && [llength $off_edge] == 0}] \
      "$signals signal pins, [expr {[llength $off_edge] ? "off the outline: [join $off_edge]" : "each on the outline"}]"
    foreach name $supplies {
      if {[$master findMTerm $name] eq "NULL"} {
        verdict lef/$design/$name 0 "no supply pin $name"
      }
    }
    set blocked {}
    foreach box [$master getObstructions] {
      lappend blocked [[$box getTechLayer] getName]
    }
    set blocked [lsort -unique $blocked]
    set closed {}
    foreach layer $blocked {
      if {$layer in $free_layers} {
        lappend closed $layer
      }
    }
    verdict lef/$design/obstructions [expr {[llength $blocked] > 0 && [llength $closed] == 0}] \
      "on [join $blocked ,][expr {[llength $closed] ? ", which closes [join $closed ,]" : ""}]"
  }
}

# LIBERTY
# Every Liberty that the views list reads and holds its design as the one cell
# of a library named as the file, at the kit's operating point of its corner.
# The top's views have arcs against both of its clocks. Within a design and
# mode, every corner is faster than the one listed before it, since a session
# with several corners loaded once gave the fast view the slow delays.
proc operating_point {text} {
  if {[regexp {nom_voltage\s*:\s*([-0-9.]+)\s*;} $text -> voltage] &&
      [regexp {nom_temperature\s*:\s*([-0-9.]+)\s*;} $text -> temperature]} {
    return [format "%.2f V, %.0f C" $voltage $temperature]
  }
  return "none"
}

# Each timing group as its pin, related pin and type, and the mean of every
# cell_rise and cell_fall value.
proc timing_arcs {text} {
  set pin ""
  set arcs {}
  set arc -1
  set in_delay 0
  set sum 0.0
  set count 0
  foreach line [split $text "\n"] {
    if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> name]} {
      set pin $name
    } elseif {[regexp {^\s*timing\s*\(\s*\)} $line]} {
      lappend arcs [list $pin "" ""]
      set arc [expr {[llength $arcs] - 1}]
    } elseif {$arc >= 0 && [regexp {^\s*related_pin\s*:\s*"?([^";]+)"?\s*;} $line -> related]} {
      lset arcs $arc 1 $related
    } elseif {$arc >= 0 && [regexp {^\s*timing_type\s*:\s*"?(\w+)"?\s*;} $line -> type]} {
      lset arcs $arc 2 $type
    } elseif {[regexp {^\s*(cell_rise|cell_fall)\s*\(} $line]} {
      set in_delay 1
    } elseif {[regexp {^\s*\}} $line]} {
      set in_delay 0
    }
    if {$in_delay && [regexp {^\s*(values\s*\()?"} $line]} {
      foreach value [split [string trim [string map {values "" ( "" ) "" \" "" \\ "" ; ""} $line] ", "] ,] {
        if {![string is double -strict $value]} {
          error "unparsed delay value '$value' in: $line"
        }
        set sum [expr {$sum + $value}]
        incr count
      }
    }
  }
  return [list $arcs [expr {$count ? $sum / $count : 0.0}]]
}

if {$check eq "liberty"} {
  set corner_order {}
  set kit_points {}
  foreach {corner kit} $::env(CHECK_CORNER_LIBS) {
    lappend corner_order $corner
    if {[catch {dict set kit_points $corner [operating_point [read_text $kit]]} message]} {
      verdict lib/corners 0 "no kit Liberty for $corner: $message"
      dict set kit_points $corner "unread"
    }
  }
  set listed {}
  set speeds {}
  foreach {path design mode corner} $::env(CHECK_LIBERTIES) {
    set file $views/$path
    set name [file rootname [file tail $file]]
    lappend listed $file
    if {![file isfile $file]} {
      verdict lib/$name 0 "$path is missing"
      continue
    }
    if {[catch {read_liberty $file} message]} {
      verdict lib/$name 0 "does not read: $message"
      continue
    }
    set cell [get_lib_cells -quiet $name/$design]
    if {[llength $cell] == 0} {
      verdict lib/$name 0 "no cell $design in library $name"
      continue
    }
    set text [read_text $file]
    set point [operating_point $text]
    set expected [expr {[dict exists $kit_points $corner] ? [dict get $kit_points $corner] : "unknown"}]
    set counts {}
    foreach clock $::env(CHECK_CLOCKS_$design) {
      lappend counts $clock [regexp -all "related_pin\\s*:\\s*\"?$clock\"?\\s*;" $text]
    }
    verdict lib/$name [expr {0 ni [dict values $counts] && $point eq $expected}] \
      "$point[expr {$point eq $expected ? "" : ", against $corner's $expected"}], arcs against [join [lmap {clock count} $counts {string cat "$clock $count"}] {, }]"
    lassign [timing_arcs $text] arcs delay
    dict set speeds $design/$mode $corner $delay

    # Each chain of the shift views: setup and hold from scan_in to its
    # first registers, and clock to output at scan_out, all on its clock.
    if {$mode eq "shift"} {
      if {[llength $::env(CHECK_SCAN_CHAINS)] == 0} {
        verdict lib/$name/scan 0 "no scan chains given"
      }
      foreach {clock chains} $::env(CHECK_SCAN_CHAINS) {
        foreach chain $chains {
          foreach {port wanted} [list scan_in\[$chain\] {setup_rising hold_rising} scan_out\[$chain\] rising_edge] {
            set types {}
            set relations {}
            foreach arc $arcs {
              lassign $arc pin related type
              if {$pin eq $port} {
                lappend types $type
                lappend relations $related
              }
            }
            set absent [lmap type $wanted {if {$type in $types} continue; set type}]
            set strays [lsort -unique [lmap related $relations {if {$related eq $clock} continue; set related}]]
            set found [expr {[llength $types] ? "[join [lsort -unique $types] {, }] against [join [lsort -unique $relations] {, }]" : "no arcs"}]
            verdict lib/$name/$port [expr {[llength $absent] == 0 && [llength $strays] == 0}] \
              "$found[expr {[llength $absent] ? ", without [join $absent {, }]" : ""}][expr {[llength $strays] ? ", where the chain's clock is $clock" : ""}]"
          }
        }
      }
    }
  }
  foreach file [lsort [glob -nocomplain $views/lib/*.lib]] {
    if {$file ni $listed} {
      verdict lib/[file rootname [file tail $file]] 0 "[file tail $file] is not a listed view"
    }
  }
  if {[llength $listed] == 0} {
    verdict lib 0 "no Liberty listed"
  }

  dict for {view delays} $speeds {
    set ordered 1
    set previous ""
    foreach corner $corner_order {
      if {![dict exists $delays $corner]} {
        set ordered 0
        continue
      }
      if {$previous ne "" && [dict get $delays $corner] >= [dict get $delays $previous]} {
        set ordered 0
      }
      set previous $corner
    }
    verdict lib/$view/corners $ordered \
      "mean cell delay [join [lmap corner $corner_order {expr {[dict exists $delays $corner] ? [format "%s %.1f" $corner [dict get $delays $corner]] : "$corner missing"}}] {, }] ps"
  }
}

# LEAKAGE
# A view carries one leakage_power group for each supply pin, on exactly the
# rails given, each above zero, and they sum to its cell_leakage_power. The
# timer reads that figure back from an instance of the cell. The comment
# beside it names the commit of the run that made it, and the top's VDD_SR
# share is the solver view's figure of the same corner.
proc liberty_leakage {file} {
  set text [read_text $file]
  if {![regexp {leakage_power_unit\s*:\s*"?1([a-zA-Z]+)"?\s*;} $text -> unit]} {
    error "no leakage_power_unit"
  }
  set scales {W 1.0 mW 1e-3 uW 1e-6 nW 1e-9 pW 1e-12 fW 1e-15}
  if {![dict exists $scales $unit]} {
    error "leakage_power_unit in $unit"
  }
  set scale [dict get $scales $unit]
  set totals [regexp -all -inline {cell_leakage_power\s*:\s*([-0-9.eE+]+)\s*;} $text]
  set groups {}
  foreach {match body} [regexp -all -inline {leakage_power\s*\(\s*\)\s*\{([^{}]*)\}} $text] {
    set rail ""
    set value ""
    regexp {related_pg_pin\s*:\s*"?(\w+)"?\s*;} $body -> rail
    regexp {value\s*:\s*([-0-9.eE+]+)\s*;} $body -> value
    if {[regexp {\mwhen\s*:} $body] || ![string is double -strict $value]} {
      error "unparsed leakage_power group: [regsub -all {\s+} [string trim $body] " "]"
    }
    lappend groups $rail [expr {$value * $scale}]
  }
  set supplies {}
  foreach {match name body} [regexp -all -inline {pg_pin\s*\(\s*"?(\w+)"?\s*\)\s*\{([^{}]*)\}} $text] {
    if {[regexp {pg_type\s*:\s*\w*power\s*;} $body]} {
      lappend supplies $name
    }
  }
  set run ""
  regexp {(commit [0-9a-f]{40}, tree (clean|modified))} $text -> run
  return [list [lmap {match value} $totals {expr {$value * $scale}}] $groups $supplies $run]
}

if {$check eq "leakage"} {
  set path $::env(CHECK_VIEW)
  set name [file rootname [file tail $path]]
  set design $::env(CHECK_DESIGN)
  set rails [lsort $::env(CHECK_RAILS)]
  if {[catch {liberty_leakage $views/$path} found]} {
    verdict leakage/$name 0 "$path: $found"
  } else {
    lassign $found totals groups supplies run
    set faults_here {}
    if {[llength $totals] != 1} {
      lappend faults_here "[llength $totals] cell_leakage_power attributes"
    }
    set total [lindex $totals 0]
    set summed 0.0
    set parts {}
    foreach {rail watts} $groups {
      set summed [expr {$summed + $watts}]
      lappend parts [format "%s %.3f uW" $rail [expr {$watts * 1e6}]]
      if {!($watts > 0.0)} {
        lappend faults_here "$rail at [expr {$watts * 1e6}] uW"
      }
    }
    set group_rails [lsort [dict keys $groups]]
    if {[llength $group_rails] != [llength $groups] / 2} {
      lappend faults_here "a rail with several groups"
    }
    if {$group_rails ne $rails || [lsort $supplies] ne $rails} {
      set listed [lmap list [list $group_rails [lsort $supplies]] {expr {[llength $list] ? [join $list ,] : "none"}}]
      lappend faults_here "groups on [lindex $listed 0] and supply pins [lindex $listed 1], against [join $rails ,]"
    }
    if {$total ne "" && abs($summed - $total) > 1e-6 * $total} {
      lappend faults_here [format "the groups sum to %.3f uW" [expr {$summed * 1e6}]]
    }
    if {$run eq ""} {
      lappend faults_here "no run named"
    }

    # Read back through an instance, in a session that holds this view alone.
    set read_back ""
    if {[catch {read_liberty $views/$path} message]} {
      lappend faults_here "does not read: $message"
    } else {
      set probe [file tempfile probe_file /tmp/leakage_probe.v]
      puts $probe "module leakage_probe (); $design u_view (); endmodule"
      close $probe
      set failed [catch {
        read_verilog $probe_file
        link_design leakage_probe
        set read_back [lindex [sta::instance_power [get_cells u_view] [sta::cmd_scene]] 2]
      } message]
      file delete $probe_file
      if {$failed} {
        lappend faults_here "no instance: $message"
      } elseif {$total eq "" || abs($read_back - $total) > 1e-6 * $total} {
        lappend faults_here [format "the timer reads %.3f uW" [expr {$read_back * 1e6}]]
      }
    }
    if {$total ne ""} {
      lappend parts [format "total %.3f uW" [expr {$total * 1e6}]]
    }
    if {$read_back ne ""} {
      lappend parts [format "read back %.3f uW" [expr {$read_back * 1e6}]]
    }
    set run_commit ""
    if {[regexp {commit ([0-9a-f]{40}), tree (\w+)} $run -> run_commit tree]} {
      lappend parts "commit [string range $run_commit 0 6], tree $tree"
    }
    verdict leakage/$name [expr {[llength $faults_here] == 0}] [join [concat $parts $faults_here] {, }]

    # The run against the manifest's commit, which is only a note, since the
    # views are rebuilt only when the final files change.
    if {$run_commit ne "" && ![catch {read_text $views/MANIFEST} manifest] && [regexp -line {^commit ([0-9a-f]{40})$} $manifest -> commit]
        && $commit ne $run_commit} {
      puts "note  leakage/$name: made on commit [string range $run_commit 0 6], the manifest's is [string range $commit 0 6]"
    }

    foreach {rail share} $::env(CHECK_SHARE) {
      set block_name [file rootname [file tail $share]]
      if {[catch {liberty_leakage $views/$share} block]} {
        verdict leakage/$name/$rail 0 "$share: $block"
        continue
      }
      set block_total [lindex $block 0 0]
      set rail_watts [expr {[dict exists $groups $rail] ? [dict get $groups $rail] : ""}]
      set ok [expr {$block_total ne "" && $rail_watts ne "" && abs($rail_watts - $block_total) <= 1e-6 * $block_total}]
      verdict leakage/$name/$rail $ok [format "%s, %s %s" \
        [expr {$rail_watts eq "" ? "no group" : [format "%.3f uW" [expr {$rail_watts * 1e6}]]}] $block_name \
        [expr {$block_total eq "" ? "has no figure" : [format "%.3f uW" [expr {$block_total * 1e6}]]}]]
    }
  }
}

# NETLISTS
# A netlist links against the kit's cells, the SRAMs and, at the top, the
# solver's abstract. Every net with a load must be annotated by the level's
# SPEF. A driver whose net has no load has no wire and stands in no SPEF, so
# it is counted but passes.
if {$check eq "netlist"} {
  set design $::env(CHECK_DESIGN)
  set netlist $views/verilog/$::env(CHECK_NETLIST)
  set supplies $::env(CHECK_SUPPLIES)
  foreach lef [concat $::env(TECH_LEF) $::env(CHECK_LEFS)] {
    read_lef $lef
  }
  foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
  }
  if {[catch {read_verilog $netlist; link_design $design} message]} {
    verdict link/[file tail $netlist] 0 "does not link: $message"
  } else {
    # Fillers, taps and decaps have no Liberty, and no signal pin either.
    set masters {}
    foreach inst [[ord::get_db_block] getInsts] {
      dict incr masters [[$inst getMaster] getName]
    }
    set unmodelled {}
    dict for {name count} $masters {
      if {[llength [get_lib_cells -quiet */$name]]} {
        continue
      }
      foreach mterm [[[ord::get_db] findMaster $name] getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL"} {
          lappend unmodelled "$name ($count)"
          break
        }
      }
    }
    verdict link/[file tail $netlist] [expr {[dict size $masters] > 0 && [llength $unmodelled] == 0}] \
      "[tcl::mathop::+ {*}[dict values $masters]] instances of [dict size $masters] cells, [llength [get_nets *]] nets[expr {[llength $unmodelled] ? ", without Liberty: [join $unmodelled {, }]" : ""}]"
    set missing {}
    foreach name $::env(CHECK_PORTS) {
      if {[llength [get_ports -quiet $name]] == 0} {
        lappend missing $name
      }
    }
    verdict ports/[file tail $netlist] [expr {[llength $missing] == 0}] \
      "[llength [get_ports *]] ports[expr {[llength $missing] ? ", without [join $missing]" : ""}]"

    set spef $views/spef/$design.spef
    if {[catch {read_spef $spef} message]} {
      verdict spef/[file tail $netlist] 0 "$spef does not read: $message"
    } else {
      with_output_to_variable report {report_parasitic_annotation -report_unannotated}
      set counted [regexp {Found (\d+) unannotated drivers} $report -> unannotated]
      set counted [expr {$counted && [regexp {Found (\d+) partially unannotated drivers} $report -> partial]}]
      if {!$counted} {
        verdict spef/[file tail $netlist] 0 "report_parasitic_annotation gave no counts"
      } else {
        set drivers [regexp -all -inline -line {^ (\S+)$} $report]
        set misses {}
        set unloaded {}
        set supplied {}
        foreach {line pin} $drivers {
          if {$pin in $supplies} {
            lappend supplied $pin
            continue
          }
          set object [get_pins -quiet $pin]
          if {[llength $object] == 0} {
            set object [get_ports -quiet $pin]
          }
          set net [get_nets -quiet -of_objects $object]
          set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
          incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
          if {[llength $net] && $loads == 0} {
            lappend unloaded $pin
          } else {
            lappend misses $pin
          }
        }
        verdict spef/[file tail $netlist] [expr {[llength $misses] == 0 && $partial == 0}] \
          "$unannotated drivers unannotated ([llength $misses] with loads[expr {[llength $misses] ? ": [join [lrange $misses 0 9] {, }]" : ""}]), $partial in part"
        if {[llength $unloaded]} {
          puts "note  [file tail $netlist]: [llength $unloaded] drivers without a load have no SPEF net, such as [join [lrange $unloaded 0 3] {, }]"
        }
        if {[llength $supplied]} {
          puts "note  [file tail $netlist]: supply ports [join $supplied {, }] are not in the SPEF"
        }
      }
    }

    # The UPF's domains hold instances of this netlist.
    foreach upf $::env(CHECK_UPF) {
      if {[catch {read_upf -file $views/upf/$upf} message]} {
        verdict upf/[file tail $netlist] 0 "$upf does not read: $message"
        continue
      }
      set domains {}
      set strays {}
      foreach domain [[ord::get_db_block] getPowerDomains] {
        lappend domains [$domain getName]
        foreach element [$domain getElements] {
          if {$element ne "." && [llength [get_cells -quiet $element]] == 0} {
            lappend strays $element
          }
        }
      }
      verdict upf/[file tail $netlist] [expr {[llength $domains] > 0 && [llength $strays] == 0}] \
        "domains [join $domains ,][expr {[llength $strays] ? ", no instance [join $strays ,]" : ""}]"
    }

    # Each mode's SDC, read after the one before, finds every object that it
    # names.
    set ::clock_tree_built 1
    foreach mode $::env(CHECK_MODES) {
      set sdc $views/sdc/${design}_$mode.sdc
      foreach getter {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
        rename $getter loose_$getter
        proc $getter {args} [string map [list GETTER $getter] {
          set found [loose_GETTER {*}$args]
          if {[llength $found] == 0 && "-quiet" ni $args} {
            lappend ::unmatched "GETTER $args"
          }
          return $found
        }]
      }
      set ::unmatched {}
      set failed [catch {read_sdc $sdc} message]
      foreach getter {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
        rename $getter {}
        rename loose_$getter $getter
      }
      verdict sdc/$mode [expr {!$failed && [llength $::unmatched] == 0}] \
        [expr {$failed ? "does not read: $message" : "[llength [all_clocks]] clocks[expr {[llength $::unmatched] ? ", nothing matches [join $::unmatched {; }]" : ""}]"}]
    }
  }
}

if {$faults} {
  puts "FAIL  views $check: $faults faults"
  exit 1
}
puts "PASS  views $check"
