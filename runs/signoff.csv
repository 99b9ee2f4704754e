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
dcoh_e2,bench_cycles,9779
dcoh_e2,bench_d2h_cycles_per_line,2
dcoh_e2,bench_d2h_stalled_cycles_per_line,2
dcoh_e2,bench_h2d_cycles_per_line,2
dcoh_e2,bench_h2d_stalled_cycles_per_line,2
dcoh_e2,bench_idle_end_ns,2299.5
dcoh_e2,bench_idle_start_ns,299.5
dcoh_e2,bench_snoop_latency_fast_cycles,5
dcoh_e2,bench_snoop_latency_slow_cycles,8
dcoh_e2,bench_workload_end_ns,5169.5
dcoh_e2,bench_workload_start_ns,2117.5
dcoh_e2,cell_area_um2,16888.8
dcoh_e2,core_area_um2,63678
dcoh_e2,die_area_um2,65871.3
dcoh_e2,excepted_endpoints,27056
dcoh_e2,exceptions,14
dcoh_e2,hold_slack_ns,0.014509
dcoh_e2,max_delays_ns,1
dcoh_e2,multicycles,10
dcoh_e2,period_ns,1
dcoh_e2,power_mw,119.558
dcoh_e2,setup_slack_ns,0.026933
dcoh_e2,synth_cells,83512
dcoh_e2,timed_endpoints,172056
dcoh_e2,wire_length_um,1.27768e+06
dcoh_eco,bench_cycles,9779
dcoh_eco,bench_d2h_cycles_per_line,2
dcoh_eco,bench_d2h_stalled_cycles_per_line,2
dcoh_eco,bench_h2d_cycles_per_line,2
dcoh_eco,bench_h2d_stalled_cycles_per_line,2
dcoh_eco,bench_idle_end_ns,2299.5
dcoh_eco,bench_idle_start_ns,299.5
dcoh_eco,bench_snoop_latency_fast_cycles,5
dcoh_eco,bench_snoop_latency_slow_cycles,8
dcoh_eco,bench_workload_end_ns,5169.5
dcoh_eco,bench_workload_start_ns,2117.5
dcoh_eco,cell_area_um2,16786.7
dcoh_eco,core_area_um2,63678
dcoh_eco,die_area_um2,65871.3
dcoh_eco,excepted_endpoints,25952
dcoh_eco,exceptions,12
dcoh_eco,hold_slack_ns,0.014758
dcoh_eco,max_delays_ns,1
dcoh_eco,period_ns,1
dcoh_eco,power_mw,118.859
dcoh_eco,setup_slack_ns,0.114723
dcoh_eco,synth_cells,83909
dcoh_eco,timed_endpoints,172440
dcoh_eco,wire_length_um,1.24803e+06
