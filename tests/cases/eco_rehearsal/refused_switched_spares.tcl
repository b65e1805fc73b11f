# A bad database: every spare AND2 of the top is moved onto VDD_SR before the
# choice, so the change of choice_solver_input must find no spare on the
# top's rail and stop.
set switched [[ord::get_db_block] findNet VDD_SR]
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^spare_\d+_and2$} [$inst getName]]} {
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "POWER"} {
        $iterm disconnect
        $iterm connect $switched
      }
    }
    $inst setDoNotTouch $held
  }
}
source [file join [file dirname [info script]] choice_solver_input.tcl]
