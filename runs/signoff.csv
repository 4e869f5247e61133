name,figure,value
ttp,bench_frame_cycles,12461
ttp,bench_stats_pass_cycles,1029
ttp,bench_stats_stall_cycles,0
ttp,cell_area_um2,2.7561e+06
ttp,core_area_um2,5.83708e+06
ttp,die_area_um2,5.94441e+06
ttp,excepted_endpoints,48426
ttp,exceptions,13
ttp,hold_slack_ns,0.108723
ttp,max_delays_ns,45.55
ttp,period_ns,6.45
ttp,power_mw,66.6636
ttp,setup_slack_ns,0.122383
ttp,synth_cells,98553
ttp,timed_endpoints,228005
ttp,wire_length_um,1.04898e+07
