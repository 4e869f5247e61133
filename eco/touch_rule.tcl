source flow/setup.tcl
load_stage eco

set eco_dir $::env(ECO_DIR)
file mkdir $eco_dir
set um [expr {double([[block] getDbUnitsPerMicron])}]

proc find_one {pattern} {
  set found {}
  foreach inst [[block] getInsts] {
    if {[string match $pattern [plain_name $inst]]} { lappend found $inst }
  }
  if {[llength $found] != 1} { error "eco: $pattern matches [llength $found] cells, not one" }
  return [lindex $found 0]
}

proc middle {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# logic that the fix joins
# The touch register of each node of a beat, whose data pin takes the gated flag, and ingest's copy
# of TOUCH_THRESHOLD (cfg_q bits 42 to 28), latched at afe_sof.
set touch_flops {}
foreach node {0 1 2 3} {
  lappend touch_flops [find_one "u_ingest/touched7_q\\\[$node\\\]*"]
}
set threshold_nets {}
set threshold_points {}
foreach bit {28 29 30 31 32 33 34 35 36 37 38 39 40 41 42} {
  set flop [find_one "u_ingest/cfg_q\\\[$bit\\\]*"]
  lappend threshold_nets [[$flop findITerm Q] getNet]
  lappend threshold_points [middle $flop]
}

# strip spares from the release table
# Each row must still match the database (cell and place), so a stale table stops the script.
set table [open runs/spares_release_1_4.csv]
set free {}
foreach line [split [read $table] \n] {
  if {$line eq "" || [string match #* $line] || [string match name,* $line]} continue
  lassign [split $line ,] name master x y region supply
  if {$region ne "strip"} continue
  set inst [[block] findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} { error "eco: spare $name is not a $master" }
  set box [$inst getBBox]
  if {abs([$box xMin] / $um - $x) > 0.005 || abs([$box yMin] / $um - $y) > 0.005} { error "eco: spare $name is not at $x $y" }
  if {$supply ne "VDD" || [in_trk $inst]} { error "eco: spare $name is not on VDD in the strip" }
  dict lappend free $master $inst
}
close $table

# The free spare of a cell that adds the least wire between the points it joins is taken, and logged
# with the Manhattan length of its wires to them.
set used {}
proc take_spare {masters points purpose} {
  set best ""
  foreach inst [concat {*}[lmap master $masters { dict get $::free $master }]] {
    lassign [middle $inst] x y
    set length 0
    foreach point $points {
      set length [expr {$length + abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
    }
    if {$best eq "" || $length < $best_length} {
      set best $inst
      set best_length $length
    }
  }
  if {$best eq ""} { error "eco: no free $masters in the strip" }
  set master [[$best getMaster] getName]
  dict set ::free $master [lsearch -all -inline -not -exact [dict get $::free $master] $best]
  lappend ::used [list $best $purpose [expr {$best_length / $::um}]]
  puts [format "eco: %-26s %-15s %7.1f um of wire to the logic it joins, for %s" \
    [$best getName] $master [expr {$best_length / $::um}] $purpose]
  return $best
}

# Marks are cleared on the spare and on the tie nets of its inputs only. Every other spare keeps them.
# A net that loses a pin is routed again whole, and one that only gains pins keeps its wires.
set changed {}
set losing {}
set gained {}
proc free_inputs {inst {pins ""}} {
  $inst setDoNotTouch 0
  puts "eco: dont_touch cleared on [$inst getName]"
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    if {$pins ne "" && [[$iterm getMTerm] getName] ni $pins} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {[$net isDoNotTouch]} {
      $net setDoNotTouch 0
      puts "eco: dont_touch cleared on [$net getName]"
    }
    lappend ::changed $net
    lappend ::losing $net
    $iterm disconnect
  }
}

proc join_net {name inst pin} {
  set net [[block] findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [block] $name]
    lappend ::changed $net
  }
  [$inst findITerm $pin] connect $net
  return $net
}

proc join_existing {net inst pin} {
  lappend ::changed $net
  lappend ::gained [list $net $inst $pin]
  [$inst findITerm $pin] connect $net
}

# A NAND2 is a spare NAND2, or an AOI21 whose B1 stays on its tie-low net. The call gives the cell
# and its two inputs and output.
set nand_pins {sg13g2_nand2_1 {A B Y} sg13g2_a21oi_1 {A1 A2 Y}}
proc take_nand {points purpose} {
  set cell [take_spare {sg13g2_nand2_1 sg13g2_a21oi_1} $points $purpose]
  set pins [dict get $::nand_pins [[$cell getMaster] getName]]
  free_inputs $cell [lrange $pins 0 1]
  return [concat $cell $pins]
}

# Release 1.4's wiring on Metal5 and the layers above stays as it is, so a net that loses a pin must
# have none there.
proc upper_wiring {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return 0 }
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  set shape [odb::dbShape]
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} { set via [$shape getVia] }
      set layer [[$via getTopLayer] getName]
    } else {
      set layer [[$shape getTechLayer] getName]
    }
    if {$layer ni {Metal1 Metal2 Metal3 Metal4}} { return 1 }
  }
  return 0
}

# gate of each node
# touched = ~nand(flag, below_max): a NAND2 and an inverter, in the group that adds the least wire
# between the flag's driver and its load, so that the inverter drives the wire on. Where the flag's
# net to the register runs on Metal5, the gate goes ahead of the buffer that drives that net.
set gates {}
foreach node {0 1 2 3} flop $touch_flops {
  set sink [$flop findITerm D]
  set flag [$sink getNet]
  while 1 {
    set drivers [lmap iterm [$flag getITerms] { if {[$iterm isOutputSignal]} { set iterm } else continue }]
    set driver [[lindex $drivers 0] getInst]
    if {![upper_wiring $flag]} break
    if {[llength $drivers] != 1 || [$flag getITermCount] != 2 || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      error "eco: the flag of node $node runs on Metal5 in [$flag getName], with no buffer ahead of it"
    }
    puts "eco: [$flag getName] runs on Metal5, node $node is gated ahead of [$driver getName]"
    set sink [$driver findITerm A]
    set flag [$sink getNet]
  }
  set load [$sink getInst]
  lassign [take_nand [list [middle $driver] [middle $load]] "flag of node $node gated"] gate in_a in_b out
  set inverter [take_spare sg13g2_inv_1 [list [middle $gate] [middle $load]] "flag of node $node restored"]
  free_inputs $inverter
  join_existing $flag $gate $in_a
  join_net eco_touch_gated_n_$node $gate $out
  join_net eco_touch_gated_n_$node $inverter A
  lappend changed $flag
  lappend losing $flag
  $sink disconnect
  join_net eco_touch_gated_$node $inverter Y
  join_net eco_touch_gated_$node $load [[$sink getMTerm] getName]
  lappend gates [list $gate $in_b]
}

# The detect converges on the middle of the node gates' span, so each level after the first is also
# drawn toward that point, and the flag's longest way out to a gate is shortest.
set xs [lmap entry $gates { lindex [middle [lindex $entry 0]] 0 }]
set ys [lmap entry $gates { lindex [middle [lindex $entry 0]] 1 }]
set target [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
  [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]

# all-ones detect of the threshold
# The AND of the 15 bits does not care how they are paired, so the bit farthest from the others goes
# alone through an inverter and the rest are paired with their nearest neighbours, from west to east,
# to keep the new branches of the register nets short. Then NOR2, NAND2, NOR2 and an inverter bring
# the pairs down to one flag that is low at the largest threshold.
set bits {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14}
proc bit_x {bit} { lindex $::threshold_points $bit 0 }
proc bit_distance {first second} {
  lassign [lindex $::threshold_points $first] x1 y1
  lassign [lindex $::threshold_points $second] x2 y2
  expr {abs($x1 - $x2) + abs($y1 - $y2)}
}
set lone [lindex [lsort -real -decreasing -index 1 [lmap bit $bits {
  list $bit [tcl::mathop::+ {*}[lmap other $bits { bit_distance $bit $other }]]
}]] 0 0]
set rest [lsort -command {apply {{a b} { expr {[bit_x $a] < [bit_x $b] ? -1 : [bit_x $a] > [bit_x $b]} }}} \
  [lsearch -all -inline -not -exact $bits $lone]]
set pairs {}
while {[llength $rest]} {
  set first [lindex $rest 0]
  set rest [lrange $rest 1 end]
  set second [lindex [lsort -real -index 1 [lmap other $rest { list $other [bit_distance $first $other] }]] 0 0]
  set rest [lsearch -all -inline -not -exact $rest $second]
  lappend pairs [list $first $second]
}

set level {}
foreach pair $pairs {
  lassign $pair first second
  set points [list [lindex $threshold_points $first] [lindex $threshold_points $second]]
  lassign [take_nand $points "threshold bits $first and $second"] cell in_a in_b out
  join_existing [lindex $threshold_nets $first] $cell $in_a
  join_existing [lindex $threshold_nets $second] $cell $in_b
  lappend level [list $cell $out]
}
set cell [take_spare sg13g2_inv_1 [list [lindex $threshold_points $lone]] "threshold bit $lone"]
free_inputs $cell
join_existing [lindex $threshold_nets $lone] $cell A
lappend level [list $cell Y]
set level [lsort -command {apply {{a b} {
  expr {[lindex [middle [lindex $a 0]] 0] < [lindex [middle [lindex $b 0]] 0] ? -1 : 1}
}}} $level]
foreach entry $level index {0 1 2 3 4 5 6 7} {
  join_net eco_threshold_pair_n_$index {*}$entry
}
set level [lmap entry $level { lindex $entry 0 }]

set quads {}
foreach quad {0 1 2 3} {
  set points [list [middle [lindex $level [expr {2 * $quad}]]] [middle [lindex $level [expr {2 * $quad + 1}]]] $target]
  set cell [take_spare sg13g2_nor2_1 $points "threshold pairs [expr {2 * $quad}] and [expr {2 * $quad + 1}]"]
  free_inputs $cell
  join_net eco_threshold_pair_n_[expr {2 * $quad}] $cell A
  join_net eco_threshold_pair_n_[expr {2 * $quad + 1}] $cell B
  join_net eco_threshold_quad_$quad $cell Y
  lappend quads $cell
}

set halves {}
foreach half {0 1} {
  set points [list [middle [lindex $quads [expr {2 * $half}]]] [middle [lindex $quads [expr {2 * $half + 1}]]] $target]
  lassign [take_nand $points "threshold quads [expr {2 * $half}] and [expr {2 * $half + 1}]"] cell in_a in_b out
  join_net eco_threshold_quad_[expr {2 * $half}] $cell $in_a
  join_net eco_threshold_quad_[expr {2 * $half + 1}] $cell $in_b
  join_net eco_threshold_half_n_$half $cell $out
  lappend halves $cell
}

set all_ones [take_spare sg13g2_nor2_1 [concat [lmap cell $halves { middle $cell }] [list $target]] "all threshold bits"]
free_inputs $all_ones
join_net eco_threshold_half_n_0 $all_ones A
join_net eco_threshold_half_n_1 $all_ones B
join_net eco_threshold_max $all_ones Y
set root [take_spare sg13g2_inv_1 [list [middle $all_ones] $target] "threshold below its largest value"]
free_inputs $root
join_net eco_threshold_max $root A

# repeaters to the gates
# The gates lie as far apart as the node registers, up to about 1.1 mm, which a spare cell of the
# smallest drive can't reach in one wire. Each gate is joined to the nearest driver of the flag, and
# a spare buffer is put in every 200 um of the way.
set reach [expr {200 * $um}]
set drivers [list [list $root eco_threshold_below_max]]
join_net eco_threshold_below_max $root Y
set repeats 0
foreach entry $gates {
  lassign $entry gate gate_pin
  lassign [middle $gate] x y
  while 1 {
    set best ""
    foreach candidate $drivers {
      lassign [middle [lindex $candidate 0]] dx dy
      set length [expr {abs($x - $dx) + abs($y - $dy)}]
      if {$best eq "" || $length < $best_length} {
        set best $candidate
        set best_length $length
      }
    }
    lassign $best driver net
    if {$best_length <= 1.25 * $reach} {
      join_net $net $gate $gate_pin
      break
    }
    lassign [middle $driver] dx dy
    set step [expr {$reach / $best_length}]
    set point [list [expr {$dx + ($x - $dx) * $step}] [expr {$dy + ($y - $dy) * $step}]]
    set buffer [take_spare sg13g2_buf_1 [list $point] "threshold flag repeated toward [$gate getName]"]
    free_inputs $buffer
    join_net $net $buffer A
    incr repeats
    join_net eco_threshold_below_max_$repeats $buffer X
    lappend drivers [list $buffer eco_threshold_below_max_$repeats]
  }
}

# changed nets
# A net that loses a pin loses its wires, and the router lays them again in a session of its own.
# A net that only gains pins keeps its wires and gets a branch. Every other wire stays as release
# 1.4 signed it off.
set changed [lsort -unique $changed]
set losing [lsort -unique $losing]
set names [open $eco_dir/changed_nets.txt w]
set kept [open $eco_dir/kept_nets.txt w]
foreach net $changed {
  puts $names [$net getName]
  if {[$net getWire] eq "NULL"} continue
  if {$net in $losing} {
    if {[upper_wiring $net]} { error "eco: [$net getName] loses a pin and has wiring on Metal5" }
    odb::dbWire_destroy [$net getWire]
  } else {
    foreach entry $gained {
      lassign $entry gained_net inst pin
      if {$gained_net eq $net} { puts $kept "[$net getName] [$inst getName] $pin" }
    }
  }
}
close $kept
puts "eco: [llength $changed] changed nets, [llength $used] spare cells used"

set record [open $eco_dir/spares_used.csv w]
puts $record "name,cell,x,y,distance_um,use"
foreach entry $used {
  lassign $entry inst purpose distance
  set box [$inst getBBox]
  puts $record [format "%s,%s,%.2f,%.2f,%.1f,%s" [$inst getName] [[$inst getMaster] getName] \
    [expr {[$box xMin] / $um}] [expr {[$box yMin] / $um}] $distance $purpose]
}
close $record

write_def $eco_dir/patched.def
