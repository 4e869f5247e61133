source flow/views_setup.tcl
read_layout
file mkdir $views

# abstract
# Every layer that the block uses is closed over the whole die, so the chip routes over it on
# TopMetal2 alone and joins the supplies there at the taps.
write_abstract_lef -bloat_occupied_layers [view $design.lef]

# netlist
write_verilog [view $design.v]
