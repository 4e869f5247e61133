source flow/setup.tcl
load_stage cts
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
set_parasitics

routing_layers

# global route
file mkdir $build/grt
global_route -congestion_report_file $build/grt/congestion.rpt -verbose

# timing on global wires
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

# repair on global wires
# Nets that run around the memory rows are far longer than placement took them to be, so setup and
# hold are repaired again, with the same hold margins as after the clock tree, and the changed nets
# are routed again. Slew and capacitance are repaired with 20% in hand. That margin dates from
# estimates without sign-off's 12% on the slow corner's wire capacitance, when a memory's mask input
# read 0.707 ns there against its 0.595 ns limit, and it is kept until a run shows that less will do.
# Buffers that this adds on long nets then meet the setup repair that follows, which the ECO stage
# would not give them.
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 0.0
set sram_clocks [get_pins -of_objects [get_cells -hierarchical * -filter "ref_name =~ RM_IHPSG13_*"] -filter "name =~ *_CLK"]
set_clock_uncertainty -hold 0.15 $sram_clocks
repair_timing -hold -hold_margin 0.03
unset_clock_uncertainty -hold $sram_clocks
assign_domains
detailed_placement
connect_supplies
global_route -end_incremental -congestion_report_file $build/grt/congestion_repaired.rpt
check_placement

# reports
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_checks -path_delay max -group_path_count 5 -digits 3 -fields {fanout cap slew}
report_checks -path_delay min -group_path_count 3 -digits 3
report_design_area

save_stage grt
