source flow/views_setup.tcl
read_layout
file mkdir $views

# abstract
# Every layer that the block uses is closed over the whole die, so the chip routes over it on
# TopMetal2 alone and joins the supplies there at the taps.
write_abstract_lef -bloat_occupied_layers [view $design.lef]

# netlists
write_verilog [view $design.v]
write_verilog -include_pwr_gnd [view ${design}_pg.v]

# parasitics
# A routed layout is extracted with the flow's rules, and each cut takes the technology LEF's
# resistance, because the flow's wire settings overwrote it in the database. A layout that is not
# routed yet gets the estimate from its global routes instead.
set routed 0
foreach net [[block] getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    incr routed
  }
}
set nominal [view $design.spef.nominal]
if {$routed} {
  set tech_lef [open $platform/lef/sg13g2_tech.lef]
  set layer ""
  foreach line [split [read $tech_lef] \n] {
    if {[regexp {^LAYER\s+(\S+)} $line -> name]} {
      set layer $name
    } elseif {[regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
      set cut [[ord::get_db_tech] findLayer $layer]
      if {[$cut getType] eq "CUT"} { $cut setResistance $ohms }
    }
  }
  close $tech_lef
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
  write_spef $nominal
  puts "views: parasitics extracted from $routed routed nets"
} else {
  read_corner typ_1p20V_25C
  source $platform/setRC.tcl
  estimate_parasitics -global_routing -spef_file $nominal
  puts "views: no routed net, parasitics estimated from the global routes"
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
