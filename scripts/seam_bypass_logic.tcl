source flow/setup.tcl

read_verilog $::env(NETLIST)
link_design $design
read_sdc constraints/func.sdc

# Each bypass of the seam merge is a mux in front of a pipeline register, so its logic is present in
# the netlist exactly when a timing path runs from the bypass registers to that register's D pin.
set sources [get_cells -quiet {u_trk/u_labeler/bypass_loser_q* u_trk/u_labeler/bypass_winner_q*}]
if {[llength $sources] == 0} {
  puts "seam bypass: FAIL, no bypass registers in the netlist"
  exit 1
}
set missing 0
foreach {stage register} {S1 lookup_root_a_q S1 lookup_root_b_q S2 merge_winner_q S2 merge_loser_q} {
  set ends [get_pins -quiet u_trk/u_labeler/$register*/D]
  if {[llength $ends] == 0} {
    puts "seam bypass: FAIL, no D pins of $register"
    exit 1
  }
  set reached 0
  foreach end $ends {
    if {[llength [find_timing_paths -from $sources -to $end]] > 0} { incr reached }
  }
  puts "seam bypass: $stage $register, $reached of [llength $ends] bits reached from the bypass registers"
  if {$reached == 0} { incr missing }
}
puts "seam bypass: [expr {$missing ? "$missing registers without bypass logic" : "bypass logic present at every stage"}]"
