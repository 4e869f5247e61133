source flow/setup.tcl
load_stage place
read_sdc constraints/func.sdc
set_parasitics
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2-Metal5 0.3

# clock trees
# The kit's fan-out limit of 8 holds on clock nets too, so the leaf clusters take at most 8 sinks.
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60
assign_domains
detailed_placement

# The port budgets count from the mean arrival at the port registers, which the constraints read
# once the tree is built.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
read_sdc constraints/func.sdc

# repair against the tree
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.0
repair_timing -hold -hold_margin 0.1
assign_domains
detailed_placement
connect_supplies
check_placement

# reports
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_clock_skew -digits 3
report_checks -path_delay max -group_path_count 10 -digits 3

save_stage cts
