name,figure,value
ttp,bench_frame_cycles,11835
ttp,bench_stats_pass_cycles,1029
ttp,bench_stats_stall_cycles,0
ttp,cell_area_um2,2.59911e+06
ttp,core_area_um2,6.34777e+06
ttp,die_area_um2,6.45974e+06
ttp,excepted_endpoints,44812
ttp,exceptions,13
ttp,hold_slack_ns,0.052115
ttp,max_delays_ns,45.55
ttp,period_ns,6.45
ttp,power_mw,22.5791
ttp,setup_slack_ns,0.504278
ttp,synth_cells,88576
ttp,timed_endpoints,214763
ttp,wire_length_um,1.0223e+07
ttp-eco,bench_frame_cycles,11835
ttp-eco,bench_stats_pass_cycles,1029
ttp-eco,bench_stats_stall_cycles,0
ttp-eco,cell_area_um2,2.59805e+06
ttp-eco,core_area_um2,6.34777e+06
ttp-eco,die_area_um2,6.45974e+06
ttp-eco,excepted_endpoints,45868
ttp-eco,exceptions,13
ttp-eco,hold_slack_ns,0.061971
ttp-eco,max_delays_ns,45.55
ttp-eco,period_ns,6.45
ttp-eco,power_mw,22.5716
ttp-eco,setup_slack_ns,0.56068
ttp-eco,synth_cells,88603
ttp-eco,timed_endpoints,216713
ttp-eco,wire_length_um,1.03047e+07
