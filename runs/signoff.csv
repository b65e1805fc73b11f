name,figure,value
toa_solver,bench_covariance_cycles,2387
toa_solver,bench_detect_cycles,181
toa_solver,bench_final_beat_hold_cycles,21877
toa_solver,bench_idle_end_ns,550590
toa_solver,bench_idle_start_ns,543924
toa_solver,bench_jacobi_cycles,16631
toa_solver,bench_latency_cycles,24418
toa_solver,bench_peak_end_ns,33041
toa_solver,bench_peak_start_ns,30389
toa_solver,bench_scan_cycles,5168
toa_solver,bench_select_cycles,47
toa_solver,cell_area_um2,12689.1
toa_solver,core_area_um2,25147.6
toa_solver,die_area_um2,25866.1
toa_solver,excepted_endpoints,12
toa_solver,exceptions,6
toa_solver,hold_slack_ns,0.013933
toa_solver,period_ns,1.111
toa_solver,power_mw,41.3228
toa_solver,setup_slack_ns,0.015143
toa_solver,synth_cells,77779
toa_solver,timed_endpoints,51992
toa_solver,wire_length_um,525458
