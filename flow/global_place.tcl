source flow/setup.tcl
load_stage scan_swap
read_sdc constraints/func.sdc
set_parasitics

# signals stay on Metal1 to Metal5
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2-Metal5 0.3

# placement
# The target density is the region utilization that the floorplan is sized for, with a little room for
# the buffers that repair adds.
global_placement -timing_driven -density 0.65 -pad_left 1 -pad_right 1

save_stage global_place
