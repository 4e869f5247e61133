source flow/views_setup.tcl
set mode $::env(VIEWS_MODE)
read_layout
read_corner slow_1p08V_125C
read_spef [view ${design}_slow_1p08V_125C.spef]

# constraints as handed off
# The port budgets count from the mean clock arrival at the port registers, which the routed clock
# trees fix, so the constraints are read as after the tree and written out flat.
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
write_sdc -digits 6 [view ${design}_$mode.sdc]

# constraints for the timing models
# The driving cell of the inputs would add its delay to every arc of the model, where the chip
# counts its own driver, so the models are written from a copy without it.
file mkdir [view model]
set handed_off [open [view ${design}_$mode.sdc]]
set model [open [view model/${design}_$mode.sdc] w]
set dropped 0
while {[gets $handed_off line] >= 0} {
  if {[string match set_driving_cell* $line]} {
    incr dropped
    continue
  }
  puts $model $line
}
close $handed_off
close $model
if {!$dropped} { error "views: no driving cell found in the $mode constraints" }
puts "views: $mode constraints written, $dropped driving cell lines left out of the model copy"
