source flow/setup.tcl
load_stage scan_swap
read_sdc constraints/func.sdc
set_parasitics

routing_layers

# tie cells
# Synthesis shares one tie cell among many constant pins, the memories' write masks among them, and
# placement then buffers that net into a tree across the block. Each constant pin gets its own tie.
repair_tie_fanout -separation 2 sg13g2_tiehi/L_HI
repair_tie_fanout -separation 2 sg13g2_tielo/L_LO
assign_domains

# channel west of the south memory row
# Nets between the strip and the north of the tracking region cannot cross the memories at the domain
# boundary, so they pass the west end of that row, and there they met the labeler's lookup logic: the
# global routes of that corner were 114% full. Cells are held to 40% of the area there, which leaves
# the wires room.
set dbu [[block] getDbUnitsPerMicron]
foreach inst [[block] getInsts] {
  if {[plain_name $inst] eq {u_trk/u_stats/g_bank[2].u_sram/u_macro}} { set corner [$inst getBBox] }
}
set channel [odb::dbBlockage_create [block] [expr {[$corner xMin] - round(306 * $dbu)}] [$corner yMax] \
  [$corner xMin] [expr {[$corner yMax] + round(304 * $dbu)}]]
$channel setMaxDensity 40

# placement
# The target density is the region utilization that the floorplan is sized for, with a little room for
# the buffers that repair adds. Cells swell where the global routes are crowded, as around the labeler's
# equivalence tables, but the density stays below 0.8 so that the rest of a band is not packed full.
global_placement -timing_driven -routability_driven -routability_max_density 0.8 -density 0.65 -pad_left 1 -pad_right 1

save_stage global_place
