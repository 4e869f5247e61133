source flow/views_setup.tcl
set faults 0

proc fault {message} {
  puts "views: FAULT $message"
  incr ::faults
}

# Each view is read by its own command, and any warning or error that the reader gives is a fault.
proc read_clean {name script} {
  if {[catch {with_output_to_variable text { uplevel #0 $script }} message]} {
    fault "$name cannot be read: $message"
    return 0
  }
  foreach line [split $text \n] {
    if {[regexp {^\[(WARNING|ERROR)} $line]} {
      fault "$name: $line"
      return 0
    }
  }
  puts "views: $name read"
  return 1
}

# files
set files [list $design.lef $design.v]
foreach corner [dict keys $corners] {
  lappend files ${design}_$corner.lib ${design}_$corner.spef
}
foreach mode $modes {
  lappend files ${design}_$mode.sdc
}
foreach file $files {
  if {![file exists [view $file]]} {
    fault "$file missing"
  } elseif {[file size [view $file]] == 0} {
    fault "$file empty"
  } else {
    puts "views: $file [file size [view $file]] bytes"
  }
}
if {$faults} {
  puts "VIEWS FAIL: $faults faults"
  exit 1
}

# netlist
read_kit_lefs
define_corners {*}[dict keys $corners]
dict for {corner settings} $corners {
  read_corner $corner -corner $corner
}
read_clean $design.v [list read_verilog [view $design.v]]
read_clean "$design.v link" [list link_design $design]
set ports [lsort [lmap port [get_ports *] { get_full_name $port }]]
puts "views: [llength $ports] ports, [llength [get_cells *]] instances"

# parasitics
# The report counts the drivers without parasitics and those with a part of them, and lists both. A
# listed driver is a fault only where its net has a load.
dict for {corner settings} $corners {
  set spef [view ${design}_$corner.spef]
  if {![read_clean [file tail $spef] [list read_spef -corner $corner $spef]]} continue
  with_output_to_variable report { report_parasitic_annotation -report_unannotated }
  set missing 0
  set unknown 0
  foreach line [split $report \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      puts "views: no pin $name"
      incr unknown
      continue
    }
    # an unconnected pin has the net NULL
    set net [get_nets -quiet -of_objects $pin]
    if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
      incr missing
    }
  }
  if {$missing} { fault "[file tail $spef] leaves $missing loaded nets without parasitics" }
  if {$unknown} { fault "[file tail $spef] annotation report names $unknown pins that the netlist lacks" }
}

# constraints
foreach mode $modes {
  if {[llength [all_clocks]]} { delete_clock -all }
  set sdc [view ${design}_$mode.sdc]
  if {[read_clean [file tail $sdc] [list read_sdc $sdc]] && ![llength [all_clocks]]} {
    fault "[file tail $sdc] defines no clock"
  }
}

# timing models
# The output arcs of a slower corner must be slower, which a model written with the wrong corner
# loaded fails.
set previous ""
dict for {corner settings} $corners {
  set lib [view ${design}_$corner.lib]
  if {![read_clean [file tail $lib] [list read_liberty -corner $corner $lib]]} continue
  set cell [get_lib_cells -quiet ${design}_$corner/$design]
  if {$cell eq ""} {
    fault "[file tail $lib] has no cell $design"
    continue
  }
  set pins [lsort [lmap pin [get_lib_pins -of_objects $cell] { get_name $pin }]]
  if {$pins ne $ports} { fault "[file tail $lib] pins differ from the netlist ports" }

  set text [read [set channel [open $lib]]]
  close $channel
  set delays [regexp -all -inline {timing_type : rising_edge;\s+cell_rise\([^)]*\) \{\s+values\("([0-9.]+)} $text]
  set first [lmap {match value} $delays { set value }]
  if {![llength $first]} {
    fault "[file tail $lib] has no clock to output arc"
    continue
  }
  set mean [expr {[tcl::mathop::+ {*}$first] / [llength $first]}]
  puts "views: [file tail $lib] mean clock to output [format %.3f $mean] ns over [llength $first] arcs"
  if {$previous ne "" && $mean >= $previous} { fault "[file tail $lib] is not faster than the corner before" }
  set previous $mean
}

# abstract
if {[read_clean $design.lef [list read_lef -library [view $design.lef]]]} {
  set master [[ord::get_db] findMaster $design]
  set um [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
  set signals {}
  set supplies {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      dict set supplies [$mterm getName] [list [$mterm getSigType] [llength [$mterm getMPins]]]
    } else {
      lappend signals [$mterm getName]
    }
  }
  if {[lsort $signals] ne $ports} { fault "$design.lef signal pins differ from the netlist ports" }
  foreach {net type} {VDD POWER VDDT POWER VSS GROUND} {
    if {![dict exists $supplies $net] || [lindex [dict get $supplies $net] 0] ne $type} {
      fault "$design.lef has no $type pin $net"
    } else {
      puts "views: $design.lef $net [lindex [dict get $supplies $net] 1] pin shapes"
    }
  }
  set layers [lsort -unique [lmap box [$master getObstructions] { [$box getTechLayer] getName }]]
  if {![llength $layers]} { fault "$design.lef has no obstruction" }
  puts "views: $design.lef [expr {[$master getWidth] / $um}] x [expr {[$master getHeight] / $um}] um, obstructions on $layers"
}

if {$faults} {
  puts "VIEWS FAIL: $faults faults"
  exit 1
}
puts "VIEWS PASS"
