source flow/setup.tcl
set eco_dir $::env(ECO_DIR)
read_def $eco_dir/patched.def

# every other net held as special wiring
# The router moves neighbouring nets and clock trunks when it routes on a routed database, whatever
# their marks, so in this session only the changed nets are ordinary nets. Their wiring is taken back
# into the patched layout and the rest of this session is dropped.
set names [split [string trim [read [open $eco_dir/changed_nets.txt]]] \n]
set held 0
foreach net [[block] getNets] {
  if {[$net getName] in $names || [$net isSpecial]} continue
  $net setSpecial
  incr held
}
puts "eco: $held nets held as special wiring, [llength $names] to route"

# Metal2 to Metal4 only, so that Metal5 and the layers above keep release 1.4's shapes.
set_routing_layers -signal Metal2-Metal4
global_route -verbose
detailed_route -output_drc $eco_dir/scratch_drc.rpt -bottom_routing_layer Metal2 -top_routing_layer Metal4 -verbose 1
write_def $eco_dir/scratch.def
