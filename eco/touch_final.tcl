source flow/setup.tcl
set eco_dir $::env(ECO_DIR)
read_def $eco_dir/ttp.def
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
set_parasitics

# the router's own view of the spliced layout
# No diode can be added in a metal-only change, so an antenna fault stops the stage. The routing
# session's report holds the router's violations between the new wires and every held one. Those on
# Via4 and Metal5 come from the blockage of that session, which lies on every wire there, and are left
# out, since the fix adds nothing on those layers and their wires are release 1.4's.
set antenna_faults [check_antennas -report_file $eco_dir/antenna.rpt]
puts "eco: $antenna_faults antenna violations"
set report [open $eco_dir/scratch_drc.rpt]
set entries [regexp -all -inline -line {^violation type:.*\n(?:\t.*\n)*} [read $report]]
close $report
set kept {}
set left_out 0
foreach entry $entries {
  if {![regexp {on Layer (\S+)} $entry -> layer]} { error "eco: router violation without a layer: $entry" }
  if {$layer in {Via4 Metal5}} {
    incr left_out
  } else {
    lappend kept $entry
  }
}
set report [open $eco_dir/drc.rpt w]
puts -nonewline $report [join $kept ""]
close $report
puts "eco: [llength $kept] router violations on Metal4 and below, $left_out on Via4 and Metal5 left out"

write_db $eco_dir/ttp.odb
write_verilog $eco_dir/ttp.v

# timing on extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $eco_dir/final.spef
read_parasitics $eco_dir/final.spef
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

# the gated touch flags and the paths after them
foreach node {0 1 2 3} {
  set flop [get_cells -quiet "u_ingest/touched7_q\\\[$node\\\]*"]
  report_checks -path_delay max -to [get_pins -of_objects $flop -filter "name == D"] -digits 3 -fields {cap slew}
  report_checks -path_delay max -through [get_pins -of_objects $flop -filter "name == Q"] -digits 3 -format end
  report_checks -path_delay min -to [get_pins -of_objects $flop -filter "name == D"] -digits 3 -format end
}
report_checks -path_delay max -through [get_nets eco_threshold_max] -digits 3 -fields {cap slew}

if {$antenna_faults > 0} { error "eco: $antenna_faults antenna violations on the spliced layout" }
