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
set files [list $design.lef $design.v ${design}_pg.v pins.csv]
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
# A handed-off SDC is read by the chip's own tools, so it may source no file and name no path.
foreach mode $modes {
  if {[llength [all_clocks]]} { delete_clock -all }
  set sdc [view ${design}_$mode.sdc]
  set channel [open $sdc]
  set number 0
  while {[gets $channel line] >= 0} {
    incr number
    if {[regexp {^\s*#} $line]} continue
    if {[regexp {^\s*source\M|(^|[\s\{"])(/|\.\./|~/)[\w.]|\$(::)?env\(} $line]} {
      fault "[file tail $sdc] line $number needs a file outside the views: [string range $line 0 79]"
    }
  }
  close $channel
  if {[read_clean [file tail $sdc] [list read_sdc $sdc]] && ![llength [all_clocks]]} {
    fault "[file tail $sdc] defines no clock"
  }
}

# netlist with supply pins
# Every supply pin of every cell is joined to one of the block's supply ports.
set channel [open [view ${design}_pg.v]]
set text [read $channel]
close $channel
set supplies {VDD VDDT VSS}
foreach net $supplies {
  if {![regexp "\\minout\\s+$net\\s*;" $text]} { fault "${design}_pg.v has no supply port $net" }
}
set joined {}
set stray 0
foreach {-> pin net} [regexp -all -inline {\.\\?(VDD|VSS|VDDARRAY)!?\s*\(\s*([^\s)]*)\s*\)} $text] {
  if {$net ni $supplies} {
    if {!$stray} { fault "${design}_pg.v joins a supply pin $pin to '$net'" }
    incr stray
  } else {
    dict incr joined $pin:$net
  }
}
if {$stray > 1} { fault "${design}_pg.v has $stray supply pins off the supply ports" }
if {![dict exists $joined VDD:VDDT] || ![dict exists $joined VDD:VDD]} { fault "${design}_pg.v joins no cell to VDD or none to VDDT" }
puts "views: ${design}_pg.v supply pins [join [lmap {key count} $joined { string cat $key " " $count }] {, }]"

# pin table
set channel [open [view pins.csv]]
set header [gets $channel]
set listed {}
while {[gets $channel line] >= 0} {
  lassign [split $line ,] name direction side layer order
  if {$direction ni {power ground}} { lappend listed $name }
}
close $channel
if {[lsort -unique $listed] ne $ports} { fault "pins.csv lists other ports than the netlist" }
puts "views: pins.csv [llength $listed] signal pin shapes"

# timing models
# Each model must carry its own corner. Its nominal voltage and temperature are those in the corner's
# name, and every clock to output arc is faster than the same arc of the slower corner before it,
# which a model written with another corner loaded fails. An arc is a pin, its clock, the early or
# late group (the early one has an sdf_cond) and the table, and its figure is the table's first value
# (the smallest slew and load).
proc liberty_arcs {text} {
  set arcs {}
  set starts [regexp -all -indices -inline {pin\("([^"]+)"\) \{} $text]
  lappend starts [list [string length $text] 0] {}
  foreach {match name} [lrange $starts 0 end-2] {next_match next_name} [lrange $starts 2 end] {
    set pin [string range $text {*}$name]
    set chunk [string range $text [lindex $match 0] [lindex $next_match 0]-1]
    foreach arc [lrange [split [string map [list "timing() \{" \x01] $chunk] \x01] 1 end] {
      if {![regexp {timing_type : (\w+);} $arc -> type]} continue
      set clock [expr {[regexp {related_pin : "([^"]+)";} $arc -> related] ? $related : "-"}]
      set group [expr {[string match *sdf_cond* $arc] ? "early" : "late"}]
      foreach {-> table value} [regexp -all -inline {(\w+)\(\w*\) \{\s*values\("\s*([-0-9.eE+]+)} $arc] {
        set key [list $pin $clock $type $group $table]
        if {[dict exists $arcs $key]} { error "two $group $type arcs from $clock on $pin" }
        dict set arcs $key $value
      }
    }
  }
  return $arcs
}

set previous ""
set shown {
  rpt_valid rising_edge cell_rise pm_sleep_ack rising_edge cell_rise
  cmd_data[0] setup_rising rise_constraint cmd_data[0] hold_rising rise_constraint
}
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
  regexp {_(\d+)p(\d+)V_(m?)(\d+)C$} $corner -> volts decimals minus degrees
  set voltage $volts.$decimals
  set temperature [expr {$minus eq "m" ? -$degrees : $degrees}]
  if {![regexp {nom_voltage : ([-0-9.]+);} $text -> nominal] || $nominal != $voltage} {
    fault "[file tail $lib] has no nominal voltage of $voltage V"
  }
  if {![regexp {nom_temperature : ([-0-9.]+);} $text -> nominal] || $nominal != $temperature} {
    fault "[file tail $lib] has no nominal temperature of $temperature C"
  }

  if {[catch { liberty_arcs $text } arcs]} {
    fault "[file tail $lib] cannot be parsed: $arcs"
    continue
  }
  set outputs [dict filter $arcs script {key value} {
    expr {[lindex $key 2] in {rising_edge falling_edge} && [lindex $key 4] in {cell_rise cell_fall}}
  }]
  if {![dict size $outputs]} {
    fault "[file tail $lib] has no clock to output arc"
    continue
  }
  set late [dict values [dict filter $outputs script {key value} {
    expr {[lindex $key 3] eq "late" && [lindex $key 4] eq "cell_rise"}
  }]]
  set mean [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]
  puts "views: [file tail $lib] [dict size $outputs] clock to output arcs, late rise mean [format %.3f $mean] ns over [llength $late] pins"
  foreach {pin type table} $shown {
    set values [dict values [dict filter $arcs script {key value} {
      expr {[lindex $key 0] eq $pin && [lindex $key 2] eq $type && [lindex $key 3] eq "late" && [lindex $key 4] eq $table}
    }]]
    if {[llength $values] == 1} {
      puts "views: [file tail $lib] $pin $type [format %.3f [lindex $values 0]] ns"
    } else {
      fault "[file tail $lib] has [llength $values] late $type arcs on $pin"
    }
  }

  if {$previous ne ""} {
    lassign $previous slower_corner slower_arcs
    set missing [lmap key [dict keys $slower_arcs] { expr {[dict exists $outputs $key] ? [continue] : $key} }]
    set extra [lmap key [dict keys $outputs] { expr {[dict exists $slower_arcs $key] ? [continue] : $key} }]
    if {[llength $missing] || [llength $extra]} {
      fault "[file tail $lib] lacks [llength $missing] and adds [llength $extra] clock to output arcs against $slower_corner ([lrange [concat $missing $extra] 0 1])"
    }
    set not_faster {}
    set least ""
    dict for {key value} $outputs {
      if {![dict exists $slower_arcs $key]} continue
      set margin [expr {[dict get $slower_arcs $key] - $value}]
      if {$margin <= 0} { lappend not_faster "[lindex $key 0] [lindex $key 3] [lindex $key 4]" }
      if {$least eq "" || $margin < $least} { set least $margin }
    }
    if {[llength $not_faster]} {
      fault "[file tail $lib] is not faster than $slower_corner on [llength $not_faster] of [dict size $outputs] clock to output arcs ([lrange $not_faster 0 1])"
    } else {
      puts "views: [file tail $lib] faster than $slower_corner on every clock to output arc, by [format %.3f $least] ns at the least"
    }
  }
  set previous [list $corner $outputs]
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
