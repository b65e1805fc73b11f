# CLOCKS
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

create_clock -name pclk -period 5000 [get_ports pclk]
set_clock_uncertainty -setup 150 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# Clock slew is limited to 100 ps, a tenth of the 1.000 ns clk period, inside the characterized
# range of every clock pin, and about 20 ps above the slowest edge of the built trees at SS.
set_max_transition -clock_path 100 [all_clocks]

# TEST CONTROLS
# Hold test_mode low, because in functional use it would force the isolation off and every clock gate open.
set_case_analysis 0 [get_ports test_mode]
# Hold scan_en low, because the chains shift only in the shift mode.
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]
set_load 20 [get_ports {prdata[*] pready pslverr pmic_req}]

# DERATES
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05
# Every SRAM has a typical view only, so the capture SRAMs and, in flat timing, the solver's SRAMs get 10%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeregfile_64x64 */fakeram7_256x32}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeregfile_64x64 */fakeram7_256x32}]

# Flat timing of both levels gives the register that the top's own timing takes, since the solver's
# registers would move the mean there. The hand-off copies of this file give it too, found on the final
# layout, so that they read without the sign-off's procedures.
if {[info exists ::port_reference]} {
  set core [dict get $::port_reference clk]
  set bus [dict get $::port_reference pclk]
} else {
  source /opt/signoff/sdc.tcl
  set core [at_mean_arrival clk]
  set bus [at_mean_arrival pclk]
}

# CSI
set csi_in [get_ports {csi_valid csi_first csi_data[*]}]
set_input_delay {*}$core -max 450 $csi_in
set_input_delay {*}$core -min 0 $csi_in
set_output_delay {*}$core -max 450 [get_ports csi_ready]
set_output_delay {*}$core -min 0 [get_ports csi_ready]

# RESULTS
set_input_delay {*}$core -max 500 [get_ports res_ready]
set_input_delay {*}$core -min 0 [get_ports res_ready]
set res_out [get_ports {res_valid res_data[*] res_irq}]
set_output_delay {*}$core -max 500 $res_out
set_output_delay {*}$core -min 0 $res_out

# APB
set apb_in [get_ports {psel penable pwrite paddr[*] pwdata[*]}]
set_input_delay {*}$bus -max 2750 $apb_in
set_input_delay {*}$bus -min 0 $apb_in
set apb_out [get_ports {prdata[*] pready pslverr}]
set_output_delay {*}$bus -max 2750 $apb_out
set_output_delay {*}$bus -min 0 $apb_out

# PMIC
set_input_delay {*}$bus -max 2750 [get_ports pmic_ack]
set_input_delay {*}$bus -min 0 [get_ports pmic_ack]
set_output_delay {*}$bus -max 2750 [get_ports pmic_req]
set_output_delay {*}$bus -min 0 [get_ports pmic_req]

# SCAN
set_input_delay {*}$core -max 2750 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]

set core_scan_in [get_ports {scan_in[0] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core -max 2750 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 2750 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
# A scan input reaches only SI pins, which scan_en held low leaves unselected, so its 2.75 ns budget is not
# timed against the 1.000 ns clock. Hold stays checked.
set_false_path -setup -from $core_scan_in
# Outside test mode every scan output is held low by its test_mode gate, so no functional path reaches it.

set_input_delay {*}$bus -max 2750 [get_ports {scan_in[1]}]
set_input_delay {*}$bus -min 0 [get_ports {scan_in[1]}]
set_output_delay {*}$bus -max 2750 [get_ports {scan_out[1]}]
set_output_delay {*}$bus -min 0 [get_ports {scan_out[1]}]

# RESETS
# rst_n asserts asynchronously and is released through a synchronizer in each clock, so only its delay to
# those synchronizers is bounded.
set_max_delay -ignore_clock_latency 1000 -from [get_ports rst_n]
# No hold check on the asynchronous reset, for the same reason.
set_false_path -hold -from [get_ports rst_n]
set_input_delay {*}$bus -max 2750 [get_ports presetn]
set_input_delay {*}$bus -min 0 [get_ports presetn]
# presetn keeps the APB budget, but it also enters clk through a synchronizer, so its delay is bounded
# to one pclk period rather than timed against clk.
set_max_delay -ignore_clock_latency 5000 -from [get_ports presetn]
# No hold check on presetn, since the synchronizers take it at any phase.
set_false_path -hold -from [get_ports presetn]

# CROSSINGS
# Every signal from clk into pclk passes a synchronizer or is held while a synchronized flag crosses,
# so only its delay is bounded, to one period of the faster clock.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks clk] -to [get_clocks pclk]
# No hold check from clk into pclk, since the two clocks have no fixed phase.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
# Every signal from pclk into clk passes a synchronizer or is held while a synchronized flag crosses,
# so only its delay is bounded, to one period of the faster clock.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks pclk] -to [get_clocks clk]
# No hold check from pclk into clk, since the two clocks have no fixed phase.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
