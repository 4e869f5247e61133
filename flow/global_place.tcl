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

# placement
# The target density is the region utilization that the floorplan is sized for, with a little room for
# the buffers that repair adds. Cells swell where the global routes are crowded, as around the labeler's
# equivalence tables, up to a density of 0.7, which the bands have room for at 51% outside the memories.
# Two sites of padding on each side spread the pins.
global_placement -timing_driven -routability_driven -routability_max_density 0.7 -density 0.65 -pad_left 2 -pad_right 2

source flow/global_place_spares.tcl

save_stage global_place
