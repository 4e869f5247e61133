source flow/views_setup.tcl
read_kit_lefs
read_def $layout
file mkdir $views

# extraction
# The stage's DEF is extracted as sign-off extracts it, with the flow's rules and the technology
# LEF's cut resistances. A stage before detailed routing has no wires, and gets the estimate from
# its placement instead.
set routed 0
foreach net [[block] getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    incr routed
  }
}
set nominal [view $design.spef.nominal]
if {$routed} {
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
  write_spef $nominal
  puts "views: parasitics extracted from $routed routed nets"
} else {
  read_corner typ_1p20V_25C
  source $platform/setRC.tcl
  estimate_parasitics -placement -spef_file $nominal
  puts "views: no routed net, parasitics estimated from the placement"
}

proc scale_capacitance {from to factor} {
  set in [open $from]
  set out [open $to w]
  set found 0
  while {[gets $in line] >= 0} {
    if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
      puts $out "*C_UNIT [expr {$value * $factor}] $unit"
      set found 1
      break
    }
    if {[string match {\*D_NET*} $line]} break
    puts $out $line
  }
  if {!$found} { error "views: no capacitance unit in the header of $from" }
  fcopy $in $out
  close $in
  close $out
}

# The corners differ by the capacitance unit in the header alone.
dict for {corner settings} $corners {
  scale_capacitance $nominal [view ${design}_$corner.spef] [dict get $settings capacitance]
}
file delete $nominal
