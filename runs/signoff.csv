name,figure,value
mce,bench_cycles,273732
mce,bench_frame_end_ns,3.41634e+06
mce,bench_frame_start_ns,33418.8
mce,bench_latency_cycles,133372
mce,bench_latency_lines,252.6
mce,bench_line_cycles,528
mce,cell_area_um2,1.5541e+06
mce,core_area_um2,9.63991e+06
mce,die_area_um2,9.81667e+06
mce,excepted_endpoints,8520
mce,exceptions,15
mce,hold_slack_ns,0.084037
mce,max_delays_ns,52.5
mce,period_ns,12.5
mce,power_mw,219.725
mce,setup_slack_ns,-0.533971
mce,synth_cells,114975
mce,timed_endpoints,143503
mce,wire_length_um,9.34784e+06
