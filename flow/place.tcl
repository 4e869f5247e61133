source flow/setup.tcl
load_stage scan_stitch
read_sdc constraints/func.sdc
set_parasitics
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2-Metal5 0.3

# electrical repair
# The buffers of every net are planned anew, scan_en and the reset trees included. Repairing only the
# nets over a limit left reset trees up to 42 buffers deep.
estimate_parasitics -placement
repair_design -pre_placement
assign_domains
detailed_placement

# setup repair before the clock tree
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.0
assign_domains
detailed_placement
connect_supplies
check_placement

# reports
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 3 -fields {fanout cap slew}
report_design_area

save_stage place
