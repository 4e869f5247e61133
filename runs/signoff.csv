name,figure,value
ttp,bench_frame_cycles,11835
ttp,bench_stats_pass_cycles,1029
ttp,bench_stats_stall_cycles,0
ttp,cell_area_um2,2.57823e+06
ttp,core_area_um2,6.44117e+06
ttp,die_area_um2,6.55397e+06
ttp,excepted_endpoints,45868
ttp,exceptions,13
ttp,hold_slack_ns,0.057798
ttp,max_delays_ns,45.55
ttp,period_ns,6.45
ttp,power_mw,22.4856
ttp,setup_slack_ns,0.505496
ttp,synth_cells,88578
ttp,timed_endpoints,215177
ttp,wire_length_um,1.03139e+07
