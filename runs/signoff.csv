name,figure,value
toa_solver,bench_covariance_cycles,2387
toa_solver,bench_detect_cycles,181
toa_solver,bench_final_beat_hold_cycles,21877
toa_solver,bench_idle_end_ns,495652
toa_solver,bench_idle_start_ns,489652
toa_solver,bench_jacobi_cycles,16631
toa_solver,bench_latency_cycles,24418
toa_solver,bench_peak_end_ns,29774
toa_solver,bench_peak_start_ns,27387
toa_solver,bench_scan_cycles,5168
toa_solver,bench_select_cycles,47
toa_solver,cell_area_um2,9536.66
toa_solver,core_area_um2,19645.9
toa_solver,die_area_um2,20282.3
toa_solver,excepted_endpoints,12
toa_solver,exceptions,6
toa_solver,hold_slack_ns,0.009339
toa_solver,period_ns,1
toa_solver,power_mw,23.5171
toa_solver,setup_slack_ns,0.051515
toa_solver,synth_cells,55631
toa_solver,timed_endpoints,41354
toa_solver,wire_length_um,348385
toa_solver_landscape,bench_covariance_cycles,2387
toa_solver_landscape,bench_detect_cycles,181
toa_solver_landscape,bench_final_beat_hold_cycles,21877
toa_solver_landscape,bench_idle_end_ns,495652
toa_solver_landscape,bench_idle_start_ns,489652
toa_solver_landscape,bench_jacobi_cycles,16631
toa_solver_landscape,bench_latency_cycles,24418
toa_solver_landscape,bench_peak_end_ns,29774
toa_solver_landscape,bench_peak_start_ns,27387
toa_solver_landscape,bench_scan_cycles,5168
toa_solver_landscape,bench_select_cycles,47
toa_solver_landscape,cell_area_um2,9623.86
toa_solver_landscape,core_area_um2,16492.9
toa_solver_landscape,die_area_um2,17132.1
toa_solver_landscape,excepted_endpoints,12
toa_solver_landscape,exceptions,6
toa_solver_landscape,hold_slack_ns,0.012655
toa_solver_landscape,period_ns,1
toa_solver_landscape,power_mw,23.7633
toa_solver_landscape,setup_slack_ns,0.045459
toa_solver_landscape,synth_cells,55631
toa_solver_landscape,timed_endpoints,41354
toa_solver_landscape,wire_length_um,366068
toa_solver_rf64,bench_covariance_cycles,2387
toa_solver_rf64,bench_detect_cycles,181
toa_solver_rf64,bench_final_beat_hold_cycles,21877
toa_solver_rf64,bench_idle_end_ns,495652
toa_solver_rf64,bench_idle_start_ns,489652
toa_solver_rf64,bench_jacobi_cycles,16631
toa_solver_rf64,bench_latency_cycles,24418
toa_solver_rf64,bench_peak_end_ns,29774
toa_solver_rf64,bench_peak_start_ns,27387
toa_solver_rf64,bench_scan_cycles,5168
toa_solver_rf64,bench_select_cycles,47
toa_solver_rf64,cell_area_um2,9734.34
toa_solver_rf64,core_area_um2,21319.9
toa_solver_rf64,die_area_um2,21994.6
toa_solver_rf64,excepted_endpoints,12
toa_solver_rf64,exceptions,6
toa_solver_rf64,hold_slack_ns,0.009416
toa_solver_rf64,period_ns,1
toa_solver_rf64,power_mw,23.9759
toa_solver_rf64,setup_slack_ns,0.046501
toa_solver_rf64,synth_cells,56731
toa_solver_rf64,timed_endpoints,41954
toa_solver_rf64,wire_length_um,385380
toa_top,bench_covariance_cycles,2387
toa_top,bench_detect_cycles,181
toa_top,bench_final_beat_hold_cycles,21877
toa_top,bench_idle_end_ns,495652
toa_top,bench_idle_start_ns,489652
toa_top,bench_jacobi_cycles,16631
toa_top,bench_latency_cycles,24418
toa_top,bench_peak_end_ns,29774
toa_top,bench_peak_start_ns,27387
toa_top,bench_scan_cycles,5168
toa_top,bench_select_cycles,47
toa_top,cell_area_um2,754.355
toa_top,core_area_um2,27063.3
toa_top,die_area_um2,27799.5
toa_top,excepted_endpoints,476
toa_top,exceptions,22
toa_top,hold_slack_ns,0.019869
toa_top,max_delays_ns,6
toa_top,period_ns,1
toa_top,power_mw,34.6949
toa_top,setup_slack_ns,0.124083
toa_top,synth_cells,3250
toa_top,timed_endpoints,7329
toa_top,wire_length_um,46119.9
toa_top_landscape,bench_covariance_cycles,2387
toa_top_landscape,bench_detect_cycles,181
toa_top_landscape,bench_final_beat_hold_cycles,21877
toa_top_landscape,bench_idle_end_ns,495652
toa_top_landscape,bench_idle_start_ns,489652
toa_top_landscape,bench_jacobi_cycles,16631
toa_top_landscape,bench_latency_cycles,24418
toa_top_landscape,bench_peak_end_ns,29774
toa_top_landscape,bench_peak_start_ns,27387
toa_top_landscape,bench_scan_cycles,5168
toa_top_landscape,bench_select_cycles,47
toa_top_landscape,cell_area_um2,738.71
toa_top_landscape,core_area_um2,27260.2
toa_top_landscape,die_area_um2,28021.6
toa_top_landscape,excepted_endpoints,476
toa_top_landscape,exceptions,22
toa_top_landscape,hold_slack_ns,0.0182
toa_top_landscape,max_delays_ns,6
toa_top_landscape,period_ns,1
toa_top_landscape,power_mw,34.68
toa_top_landscape,setup_slack_ns,0.164003
toa_top_landscape,synth_cells,3250
toa_top_landscape,timed_endpoints,7329
toa_top_landscape,wire_length_um,34327.8
toa_top_rf64,bench_covariance_cycles,2387
toa_top_rf64,bench_detect_cycles,181
toa_top_rf64,bench_final_beat_hold_cycles,21877
toa_top_rf64,bench_idle_end_ns,495652
toa_top_rf64,bench_idle_start_ns,489652
toa_top_rf64,bench_jacobi_cycles,16631
toa_top_rf64,bench_latency_cycles,24418
toa_top_rf64,bench_peak_end_ns,29774
toa_top_rf64,bench_peak_start_ns,27387
toa_top_rf64,bench_scan_cycles,5168
toa_top_rf64,bench_select_cycles,47
toa_top_rf64,cell_area_um2,787.276
toa_top_rf64,core_area_um2,30378
toa_top_rf64,die_area_um2,33148.2
toa_top_rf64,excepted_endpoints,476
toa_top_rf64,exceptions,22
toa_top_rf64,hold_slack_ns,0.019218
toa_top_rf64,max_delays_ns,6
toa_top_rf64,period_ns,1
toa_top_rf64,power_mw,35.665
toa_top_rf64,setup_slack_ns,0.162849
toa_top_rf64,synth_cells,3559
toa_top_rf64,timed_endpoints,8077
toa_top_rf64,wire_length_um,56604.4
