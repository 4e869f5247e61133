source flow/setup.tcl
load_stage cts
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
set_parasitics

routing_layers

# global route
# The router writes a congestion report only when edges are over, so an old report is removed before
# each route, and a route that leaves none has no edge over.
file mkdir $build/grt
file delete -force $build/grt/congestion.rpt $build/grt/congestion_repaired.rpt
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
global_route -end_incremental

# full edges cleared
# An incremental route moves only the nets that the repair changed, and after the repair it left 14 gcell
# edges a track over where a full route of the same netlist left 4, so every net is routed again. Where
# edges are still over, the cells within a gcell of each of them get a site of padding on each side and
# are legalized again, which spreads their pins, and the block is routed again, up to five times.
file delete -force $build/grt/congestion_repaired.rpt
global_route -congestion_report_file $build/grt/congestion_repaired.rpt

proc overflow_edges {report} {
  set names {}
  set boxes {}
  if {![file exists $report]} { return [list $boxes $names] }
  set file [open $report]
  foreach line [split [read $file] \n] {
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      foreach source [regexp -all -inline {net:\S+} $sources] { lappend names [string range $source 4 end] }
    }
    if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
      lappend boxes [list $x0 $y0 $x1 $y1]
    }
  }
  close $file
  list $boxes $names
}
proc cells_near {box reach} {
  set dbu [[block] getDbUnitsPerMicron]
  lassign [lmap value $box { expr {round($value * $dbu)} }] x0 y0 x1 y1
  set reach [expr {round($reach * $dbu)}]
  set found {}
  foreach inst [[block] getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [$inst isDoNotTouch] || [[$inst getMaster] isBlock]} continue
    set cell [$inst getBBox]
    if {[$cell xMax] < $x0 - $reach || [$cell xMin] > $x1 + $reach || [$cell yMax] < $y0 - $reach || [$cell yMin] > $y1 + $reach} continue
    lappend found $inst
  }
  return $found
}
for {set round 1} {$round <= 5} {incr round} {
  lassign [overflow_edges $build/grt/congestion_repaired.rpt] boxes names
  puts "global route: [llength $boxes] gcell edges over after round [expr {$round - 1}], [llength $names] nets on them"
  if {[llength $boxes] == 0} break
  set spread {}
  foreach box $boxes { lappend spread {*}[cells_near $box 7.2] }
  set spread [lsort -unique $spread]
  set_placement_padding -instances [lmap inst $spread { sta::find_instance [$inst getName] }] -left 1 -right 1
  assign_domains
  detailed_placement
  puts "global route: round $round spreads [llength $spread] cells"
  connect_supplies
  file delete -force $build/grt/congestion_repaired.rpt
  global_route -congestion_report_file $build/grt/congestion_repaired.rpt
}
lassign [overflow_edges $build/grt/congestion_repaired.rpt] boxes names
puts "global route: [llength $boxes] gcell edges over at the end"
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
