# SUPPLIES
# The solver is built on its switched rail alone, so every cell's VDD pin
# joins VDD_SR.
add_global_connection -net VDD_SR -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD_SR -ground VSS

# CORE GRID
# The grid stops at M7, where the top lands its M8 straps on the block pins.
# M7 runs at the M6 pitch: at twice that pitch the eigenvector regfiles
# against the east edge had no M7 strap over them, and the first whole
# sign-off run read 1.04% of drop there against the 0.8% allowed. At this
# pitch and offset one pair of M7 pins crosses each regfile stack.
define_pdn_grid -name solver -voltage_domains CORE -pins M7
add_pdn_stripe -grid solver -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid solver -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid solver -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid solver -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.5
add_pdn_stripe -grid solver -layer M7 -width 0.544 -spacing 0.128 -pitch 5.4 -offset 1.0
add_pdn_connect -grid solver -layers {M1 M2}
add_pdn_connect -grid solver -layers {M2 M5}
add_pdn_connect -grid solver -layers {M5 M6}
# V6 cuts at the default pitch break the via spacing rule.
add_pdn_connect -grid solver -layers {M6 M7} -cut_pitch {0.078 0.078}

# SRAM STRAPS
# M5 straps cross each SRAM's M4 supply bars and reach the core grid's M6.
define_pdn_grid -name sram -voltage_domains CORE -macro -orient {R0 MY} -halo {1.08 1.08 1.08 1.08} \
  -cells {fakeregfile_128x64 fakeram_256x64}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen
