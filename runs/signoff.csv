name,figure,value
ttp,bench_frame_cycles,11835
ttp,bench_stats_pass_cycles,1029
ttp,bench_stats_stall_cycles,0
ttp,cell_area_um2,2.59799e+06
ttp,core_area_um2,6.44117e+06
ttp,die_area_um2,6.55397e+06
ttp,excepted_endpoints,45868
ttp,exceptions,13
ttp,hold_slack_ns,0.064694
ttp,max_delays_ns,45.55
ttp,period_ns,6.45
ttp,power_mw,22.8296
ttp,setup_slack_ns,0.591669
ttp,synth_cells,88578
ttp,timed_endpoints,216686
ttp,wire_length_um,1.03217e+07
