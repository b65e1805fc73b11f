# ISOLATION
# Hold the gated isolation enable asserted, because in this mode VDD_SR is down and every solver output is clamped.
set_case_analysis 1 [get_pins u_iso_gate/Y]
