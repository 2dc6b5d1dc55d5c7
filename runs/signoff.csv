name,figure,value
iona_lane,bench_cycles,4091
iona_lane,bench_random_nz_per_kcycle,3936
iona_lane,bench_stream_end_ns,36840.3
iona_lane,bench_stream_start_ns,19866.4
iona_lane,cell_area_um2,439440
iona_lane,core_area_um2,1.21565e+06
iona_lane,die_area_um2,1.23452e+06
iona_lane,excepted_endpoints,16728
iona_lane,exceptions,22
iona_lane,hold_slack_ns,0.019474
iona_lane,max_delays_ns,44.2
iona_lane,multicycles,5
iona_lane,period_ns,8.47
iona_lane,power_mw,13.8896
iona_lane,setup_slack_ns,0.827177
iona_lane,synth_cells,18237
iona_lane,timed_endpoints,28027
iona_lane,wire_length_um,1.45172e+06
