source flow/views_setup.tcl
set corner $::env(VIEWS_CORNER)
set activity $::env(VIEWS_ACTIVITY)
read_layout
read_corner $corner
read_spef [view ${design}_$corner.spef]
read_sdc [view ${design}_func.sdc]

# activity of the workload run
# Each line of the file gives a pin or port, with '.' for the hierarchy separator and Tcl escapes,
# its transitions per second and its duty.
set rates {}
set channel [open $activity]
while {[gets $channel line] >= 0} {
  if {[regexp {^set "::so::activity\(([^)]+)\)" \{(\S+) (\S+)\}} $line -> name density duty]} {
    dict set rates [subst -nocommands -novariables $name] [list $density $duty]
  }
}
close $channel
puts "power: [dict size $rates] activities read from $activity"

set annotated 0
set missing {}
foreach pin [get_pins -hierarchical *] {
  set name [string map {\\ {} / .} [get_full_name $pin]]
  if {![dict exists $rates $name]} {
    if {[llength $missing] < 5} { lappend missing $name }
    continue
  }
  lassign [dict get $rates $name] density duty
  set_power_activity -pins $pin -density [expr {$density * 1e-9}] -duty $duty
  incr annotated
}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[dict exists $rates $name] && [get_property $port direction] eq "input"} {
    lassign [dict get $rates $name] density duty
    set_power_activity -input_ports $port -density [expr {$density * 1e-9}] -duty $duty
  }
}
if {[llength $missing]} { error "power: pins without activity, such as $missing" }
puts "power: activity set on $annotated pins"

# power by group
report_power
