name,figure,value
ttp,bench_frame_cycles,11835
ttp,bench_stats_pass_cycles,1029
ttp,bench_stats_stall_cycles,0
ttp,cell_area_um2,2.55716e+06
ttp,core_area_um2,5.83708e+06
ttp,die_area_um2,5.94441e+06
ttp,excepted_endpoints,45858
ttp,exceptions,13
ttp,hold_slack_ns,0.063808
ttp,max_delays_ns,45.55
ttp,period_ns,6.45
ttp,power_mw,70.0837
ttp,setup_slack_ns,0.463745
ttp,synth_cells,89064
ttp,timed_endpoints,214898
ttp,wire_length_um,9.63682e+06
