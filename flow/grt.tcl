source flow/setup.tcl
load_stage cts
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
set_parasitics

# global route on Metal2 to Metal5
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2-Metal5 0.3
file mkdir $build/grt
global_route -congestion_report_file $build/grt/congestion.rpt -verbose

# timing on global wires
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_checks -path_delay max -group_path_count 5 -digits 3 -fields {fanout cap slew}
report_checks -path_delay min -group_path_count 3 -digits 3

save_stage grt
