source flow/views_setup.tcl
set corner $::env(VIEWS_CORNER)
read_layout
read_corner $corner
read_spef [view ${design}_$corner.spef]

# Each corner is modelled in a session of its own, because with several corners loaded a model can
# take the slow corner's clock to output.
read_sdc [view model/${design}_func.sdc]
write_timing_model -library_name ${design}_$corner -cell_name $design [view ${design}_$corner.lib]
