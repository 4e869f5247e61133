source flow/setup.tcl
read_db $::env(SLACK_DB)
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
read_parasitics $::env(SLACK_SPEF)

# setup slack at the slow corner of each touch register, ahead of it and after it
foreach node {0 1 2 3} {
  set flop [get_cells "u_ingest/touched7_q\\\[$node\\\]*"]
  set ahead [get_property [get_pins -of_objects $flop -filter "name == D"] slack_max]
  set path [lindex [find_timing_paths -path_delay max -through [get_pins -of_objects $flop -filter "name == Q"]] 0]
  puts [format "touch slack: node %d ahead %.3f ns, after %.3f ns to %s" $node $ahead \
    [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
