source flow/setup.tcl
set eco_dir $::env(ECO_DIR)
read_def $eco_dir/scratch.in.def

# every other net held as special wiring
# The router moves neighbouring nets and clock trunks when it routes on a routed database, whatever
# their marks, so in this session only the changed nets are ordinary nets. A net that only gains pins
# keeps its wires as fixed wiring (splice_def.py hold), Metal5 included, and gets a branch. The
# wiring of the changed nets is taken back into the patched layout and the rest of this session is
# dropped.
set names [split [string trim [read [open $eco_dir/changed_nets.txt]]] \n]
set held 0
foreach net [[block] getNets] {
  if {[$net getName] in $names || [$net isSpecial]} continue
  $net setSpecial
  incr held
}
puts "eco: $held nets held as special wiring, [llength $names] to route"

# nothing new on Metal5
# The router must reach Metal5 to see the fixed wires there as part of their nets, so Metal5 and
# Via4 are blocked over the whole die. The blockage lies on every wire of those layers, which the
# router reports as violations of this session only.
set die [[block] getDieArea]
foreach layer {Via4 Metal5} {
  odb::dbObstruction_create [block] [[[ord::get_db] getTech] findLayer $layer] [$die xMin] [$die yMin] [$die xMax] [$die yMax]
}

set_routing_layers -signal Metal2-Metal4
global_route -verbose
detailed_route -output_drc $eco_dir/scratch_drc.rpt -bottom_routing_layer Metal2 -top_routing_layer Metal5 -verbose 1
write_def $eco_dir/scratch.def
