name,figure,value
dcoh,bench_cycles,9779
dcoh,bench_d2h_cycles_per_line,2
dcoh,bench_d2h_stalled_cycles_per_line,2
dcoh,bench_h2d_cycles_per_line,2
dcoh,bench_h2d_stalled_cycles_per_line,2
dcoh,bench_idle_end_ns,2299.5
dcoh,bench_idle_start_ns,299.5
dcoh,bench_snoop_latency_fast_cycles,5
dcoh,bench_snoop_latency_slow_cycles,8
dcoh,bench_workload_end_ns,5169.5
dcoh,bench_workload_start_ns,2117.5
dcoh,cell_area_um2,16786.7
dcoh,core_area_um2,63678
dcoh,die_area_um2,65871.3
dcoh,excepted_endpoints,25952
dcoh,exceptions,12
dcoh,hold_slack_ns,0.014755
dcoh,max_delays_ns,1
dcoh,period_ns,1
dcoh,power_mw,118.835
dcoh,setup_slack_ns,0.114971
dcoh,synth_cells,83909
dcoh,timed_endpoints,171447
dcoh,wire_length_um,1.24741e+06
