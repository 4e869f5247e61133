name,figure,value
ttp,bench_frame_cycles,11835
ttp,bench_stats_pass_cycles,1029
ttp,bench_stats_stall_cycles,0
ttp,cell_area_um2,2.60478e+06
ttp,core_area_um2,6.44117e+06
ttp,die_area_um2,6.55397e+06
ttp,excepted_endpoints,45858
ttp,exceptions,13
ttp,hold_slack_ns,0.04116
ttp,max_delays_ns,45.55
ttp,period_ns,6.45
ttp,power_mw,86.4944
ttp,setup_slack_ns,0.334485
ttp,synth_cells,89064
ttp,timed_endpoints,215372
ttp,wire_length_um,1.02901e+07
