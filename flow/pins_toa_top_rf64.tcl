# The derivative keeps the base's pins in order and place on every edge, so
# that the SoC's wiring and bump map hold. Its die is wider and taller, so the
# east edge's pins move out to the new edge at the same heights.
set base_pins [open [file join [file dirname [info script]] pins_toa_top.tcl]]
set base_width 131.328
set moved 0
set placed 0
while {[gets $base_pins line] >= 0} {
  if {![string match place_pin* $line]} {
    continue
  }
  if {![regexp {^place_pin -pin_name \{(\S+)\} -layer (\S+) -location \{(\S+) (\S+)\} -pin_size \{(\S+) (\S+)\}$} \
        $line -> name layer x y size_x size_y]} {
    error "unread pin line: $line"
  }
  if {$x > $base_width - 0.1} {
    set x [expr {$width - ($base_width - $x)}]
    incr moved
  }
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $size_x $size_y]
  incr placed
}
close $base_pins
if {$placed != 271 || $moved != 67} {
  error "placed $placed pins from the base and moved $moved, not 271 and 67"
}
puts "pins from the base, $moved moved to the east edge"
