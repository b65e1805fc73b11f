# CLOCK
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# The shift clock runs through the functional tree, so the functional mode's 100 ps clock-path limit holds here too.
set_max_transition -clock_path 100 [all_clocks]

# TEST CONTROLS
# Hold test_mode high, as the tester does, so that every clock gate is open.
set_case_analysis 1 [get_ports test_mode]
# Hold scan_en high, because this mode times the shift alone.
set_case_analysis 1 [get_ports scan_en]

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

# FUNCTIONAL PORTS
# The same budgets as in the functional mode, which follow from the top's floorplan and not from the period.
set_output_delay {*}$core -max 460 [get_ports {csi_rd_en csi_rd_addr[*]}]
set_output_delay {*}$core -min 0 [get_ports {csi_rd_en csi_rd_addr[*]}]
set csi_rd_in [get_ports {csi_rd_data[*]}]
set control_in [get_ports {job_start det_ready cfg_d[*] cfg_threshold[*] rst_n}]
if {$tree_built} {
  set_input_delay -clock clk -max 380 $csi_rd_in
  set_input_delay -clock clk -min 80 $csi_rd_in
  set_input_delay -clock clk -max 380 $control_in
  set_input_delay -clock clk -min -20 $control_in
} else {
  set_input_delay {*}$core -max 20 $csi_rd_in
  set_input_delay {*}$core -min -140 $csi_rd_in
  set_input_delay {*}$core -max 10 $control_in
  set_input_delay {*}$core -min -300 $control_in
}
set result_out [get_ports {det_valid det_data[*] phase[*]}]
set_output_delay {*}$core -max 430 $result_out
set_output_delay {*}$core -min 0 $result_out

# SCAN
# The top's 2.75 ns scan budget, plus 340 insertion, 20 clamp and 40 wire on the way out.
set_input_delay {*}$core -max 2750 [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_en test_mode scan_in[*]}]
set_output_delay {*}$core -max 3150 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]
