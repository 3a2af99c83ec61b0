name,figure,value
mce,bench_cycles,273214
mce,bench_frame_end_ns,3.40986e+06
mce,bench_frame_start_ns,26968.8
mce,bench_latency_cycles,133369
mce,bench_latency_lines,252.595
mce,bench_line_cycles,528
mce,cell_area_um2,1.51909e+06
mce,core_area_um2,9.63991e+06
mce,die_area_um2,9.81667e+06
mce,excepted_endpoints,17084
mce,exceptions,16
mce,hold_slack_ns,-0.498742
mce,max_delays_ns,52.5
mce,period_ns,12.5
mce,power_mw,221.388
mce,setup_slack_ns,-2.06857
mce,synth_cells,115034
mce,timed_endpoints,104768
mce,wire_length_um,1.02578e+07
