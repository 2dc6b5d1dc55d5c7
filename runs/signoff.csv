name,figure,value
iona_lane,bench_cycles,4091
iona_lane,bench_random_nz_per_kcycle,3936
iona_lane,bench_stream_end_ns,36840.3
iona_lane,bench_stream_start_ns,19866.4
iona_lane,cell_area_um2,414921
iona_lane,core_area_um2,1.17029e+06
iona_lane,die_area_um2,1.18879e+06
iona_lane,excepted_endpoints,16736
iona_lane,exceptions,22
iona_lane,hold_slack_ns,0.042207
iona_lane,max_delays_ns,44.2
iona_lane,multicycles,5
iona_lane,period_ns,8.47
iona_lane,power_mw,23.8991
iona_lane,setup_slack_ns,0.921016
iona_lane,synth_cells,18115
iona_lane,timed_endpoints,28039
iona_lane,wire_length_um,1.41127e+06
iona_spmv,bench_cycles,4091
iona_spmv,bench_random_nz_per_kcycle,3936
iona_spmv,bench_stream_end_ns,36840.3
iona_spmv,bench_stream_start_ns,19866.4
iona_spmv,cell_area_um2,739671
iona_spmv,core_area_um2,7.25896e+06
iona_spmv,die_area_um2,7.67961e+06
iona_spmv,excepted_endpoints,27450
iona_spmv,exceptions,28
iona_spmv,hold_slack_ns,0.032992
iona_spmv,max_delays_ns,73.88
iona_spmv,multicycles,5
iona_spmv,period_ns,8.47
iona_spmv,power_mw,171.13
iona_spmv,setup_slack_ns,0.124931
iona_spmv,synth_cells,20547
iona_spmv,timed_endpoints,48867
iona_spmv,wire_length_um,4.71792e+06
