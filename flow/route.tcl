source flow/setup.tcl
source flow/route_decap.tcl
load_stage grt
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
set_parasitics
routing_layers

# Diodes stand beside the gates they protect. One in a tracking region joins the group of that
# region, so that it is placed and powered there.
proc join_diodes {} {
  set boundary [[lindex [[[block] findRegion $::trk_region] getBoundaries] 0] yMin]
  set frame_bottom [[lindex [[[block] findRegion $::frame_region] getBoundaries] 0] yMin]
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_antennanp" || [$inst getGroup] ne "NULL"} continue
    set box [$inst getBBox]
    set middle [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$middle < $boundary} continue
    [[block] findGroup [expr {$middle < $frame_bottom ? $::trk_region : $::frame_region}]] addInst $inst
  }
}

# antennas on the global routes
repair_antennas sg13g2_antennanp -ratio_margin 20
join_diodes
assign_domains
detailed_placement

# decap, then plain fill
# Decap goes in before detailed routing, so that the router sees its pins. Placed after routing, the
# kit's decap can break the Metal1 spacing rule (M1.b) to the wires.
place_decap
place_fillers
check_placement
decap_summary "route stage, before detailed routing"

# detailed route
file mkdir $build/route
detailed_route -output_drc $build/route/drc.rpt -bottom_routing_layer Metal2 -top_routing_layer Metal5 -verbose 1

# antennas on the detailed routes
# The scan inputs run from the east edge of the strip to chain heads across the tracking region,
# mostly on Metal5, the top signal layer, so the router's own cure, which moves wire up a layer, left
# them over the ratio. Diodes are added on the routed nets, with room made by taking the fillers out,
# and the router completes the changed nets.
if {[check_antennas] > 0} {
  remove_plain_fill
  repair_antennas sg13g2_antennanp -ratio_margin 20
  join_diodes
  assign_domains
  detailed_placement
  place_fillers
  check_placement
  detailed_route -output_drc $build/route/drc.rpt -bottom_routing_layer Metal2 -top_routing_layer Metal5 -verbose 1
}
check_antennas -report_file $build/route/antenna.rpt
decap_summary "route stage"

save_stage route

# timing on extracted wires
# The database is saved first, because extraction drops the router's patches.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/route/routed.spef
read_parasitics $build/route/routed.spef
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 5 -digits 3 -fields {fanout cap slew}
report_checks -path_delay min -group_path_count 3 -digits 3
