# CLOCK
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Clock slew is limited to 100 ps, a tenth of the 1.000 ns clk period, inside the characterized
# range of every clock pin, and about 20 ps above the slowest edge of the built trees at SS.
set_max_transition -clock_path 100 [all_clocks]

# TEST CONTROLS
# Hold test_mode low, because in functional use it would force every clock gate open.
set_case_analysis 0 [get_ports test_mode]
# Hold scan_en low, because the chains shift only in the shift mode.
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# DERATES
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05
# The solver's SRAMs have a typical view only, so they get 10%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeregfile_64x64 */fakeram7_256x32}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeregfile_64x64 */fakeram7_256x32}]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
# Before the tree the budgets of the CSI read data and the control inputs count from the ideal clock edge,
# with a trial tree's 340 ps of insertion taken off the early edge. Once the tree is built they count from
# the clk pin, with no reference pin, so that the early edge scales with the corner (mean register arrival
# 333 ps at SS and 187 ps at FF in release 1.1, 155 ps at FF in release 1.2). The late edge is then the SS
# mean plus about 45 ps, so that it stays after the mean at every corner, as sign-off wants. The early edges
# sit 20 ps before the figures below, so that they stay 160 ps (control) and 60 ps (read data) before the
# mean at FF down to a mean of 140 ps.
set tree_built [expr {[llength $core] > 2}]

# CAPTURE READ PORT
# The capture SRAMs are clocked from the top's tree, and the solver's registers sit behind the root gate and
# one level of unit gates, 340 ps later on a trial tree of the placed solver at SS. A read is a round trip
# of two cycles, so the address must arrive that much early and the data comes back that much early.
# Address out: 340 insertion + 60 wire and fan-out to four SRAMs + 55 SRAM setup (with 10%) = 455 ps.
set csi_rd_out [get_ports {csi_rd_en csi_rd_addr[*]}]
set_output_delay {*}$core -max 460 $csi_rd_out
set_output_delay {*}$core -min 0 $csi_rd_out
# Data in, max: 240 SRAM clock to output (with 10%) + 40 wire - 340 insertion = -60 ps against the mean.
# Data in, min: 196 SRAM clock to output (typical view, 10% early) + 5 wire - 95 ps, by which the top's tree
# clocks the capture SRAMs ahead of this pin, so 100 ps after the pin's edge.
set csi_rd_in [get_ports {csi_rd_data[*]}]
if {$tree_built} {
  set_input_delay -clock clk -max 380 $csi_rd_in
  set_input_delay -clock clk -min 80 $csi_rd_in
} else {
  set_input_delay {*}$core -max 20 $csi_rd_in
  set_input_delay {*}$core -min -140 $csi_rd_in
}

# JOB, CONFIGURATION AND RESET
# Top registers launch these as the clock reaches the solver's clk pin, since the root gate stands beside it:
# 60 clock to output + 60 wire at the latest, and 40 clock to output less the root gate's 30 ps, taken as 0,
# at the earliest.
set control_in [get_ports {job_start det_ready cfg_d[*] cfg_threshold[*] rst_n}]
if {$tree_built} {
  set_input_delay -clock clk -max 380 $control_in
  set_input_delay -clock clk -min -20 $control_in
} else {
  set_input_delay {*}$core -max 10 $control_in
  set_input_delay {*}$core -min -300 $control_in
}

# RESULT AND PHASE
# These pass a clamp into top registers. 340 insertion + 20 clamp + 40 wire + 30 setup = 430 ps.
set result_out [get_ports {det_valid det_data[*] phase[*]}]
set_output_delay {*}$core -max 430 $result_out
set_output_delay {*}$core -min 0 $result_out

# SCAN
# The top's 2.75 ns scan budget, plus 340 insertion, 20 clamp and 40 wire on the way out.
set_input_delay {*}$core -max 2750 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$core -max 3150 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]
# A scan input reaches only SI pins, which scan_en held low leaves unselected, so its 2.75 ns budget is not
# timed against the 1.000 ns clock. Hold stays checked.
set_false_path -setup -from [get_ports {scan_in[*]}]
# A scan output is sampled by the tester only in the shift mode, so the functional clock does not time it.
set_false_path -setup -to [get_ports {scan_out[*]}]
