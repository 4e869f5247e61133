source flow/setup.tcl
load_stage place
read_sdc constraints/func.sdc
set_parasitics
routing_layers

proc dbu {value} { expr {round($value * [[block] getDbUnitsPerMicron])} }

proc clock_loads {net} {
  lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }
}

proc tree_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc centre {iterm} {
  set inst [$iterm getInst]
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} { set box [$iterm getBBox] }
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# clock gates by their registers
# Synthesis groups the bits of an enable by name, and the placer spreads them by their data, so the
# registers of one gate can lie a millimetre apart. Each gate's registers are therefore split by place
# into parts of at most 120 um, and every part past the first gets a copy of the gate. Each gate then
# stands at the middle of its part and drives a buf_4 next to it, since a single-drive gate meets the
# clock slew limit only over a very short wire.
set leaf_master [[ord::get_db] findMaster sg13g2_buf_4]

proc span_of {iterms} {
  set xs [lmap iterm $iterms { lindex [centre $iterm] 0 }]
  set ys [lmap iterm $iterms { lindex [centre $iterm] 1 }]
  expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}
}

proc split_span {iterms limit} {
  if {[llength $iterms] == 1 || [span_of $iterms] <= $limit} { return [list $iterms] }
  set xs [lmap iterm $iterms { lindex [centre $iterm] 0 }]
  set ys [lmap iterm $iterms { lindex [centre $iterm] 1 }]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lmap pair [lsort -integer -index 1 [lmap iterm $iterms { list $iterm [lindex [centre $iterm] $axis] }]] { lindex $pair 0 }]
  set half [expr {[llength $sorted] / 2}]
  concat [split_span [lrange $sorted 0 [expr {$half - 1}]] $limit] [split_span [lrange $sorted $half end] $limit]
}

proc middle {iterms} {
  set xs [lmap iterm $iterms { lindex [centre $iterm] 0 }]
  set ys [lmap iterm $iterms { lindex [centre $iterm] 1 }]
  list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

# a buffer of the given cell at the middle of its loads, which it takes over from their net
proc leaf_buffer {master name input loads group} {
  set buffer [odb::dbInst_create [block] $master $name]
  set net [odb::dbNet_create [block] ${name}_net]
  $net setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  [$buffer findITerm A] connect $input
  [$buffer findITerm X] connect $net
  $buffer setLocation {*}[middle $loads]
  $buffer setPlacementStatus PLACED
  if {$group ne "NULL"} { $group addInst $buffer }
  return $net
}

set gates {}
foreach inst [[block] getInsts] {
  if {[string match sg13g2_slgcp* [[$inst getMaster] getName]] && ![string match u_trk_clock_gate/* [plain_name $inst]]} {
    lappend gates $inst
  }
}
set copies 0
set leaves 0
foreach inst $gates {
  set master [$inst getMaster]
  set net [[$inst findITerm GCLK] getNet]
  set loads [clock_loads $net]
  if {[llength $loads] == 0} continue
  set parts [split_span $loads [dbu 120.0]]
  set index -1
  foreach part $parts {
    incr index
    set gate $inst
    set output $net
    if {$index > 0} {
      set gate [odb::dbInst_create [block] $master "[$inst getName]_copy$index"]
      set output [odb::dbNet_create [block] "[$inst getName]_copy${index}_net"]
      $output setSigType CLOCK
      foreach pin {CLK GATE SCE} { [$gate findITerm $pin] connect [[$inst findITerm $pin] getNet] }
      [$gate findITerm GCLK] connect $output
      if {[$inst getGroup] ne "NULL"} { [$inst getGroup] addInst $gate }
      foreach iterm $part {
        $iterm disconnect
        $iterm connect $output
      }
      incr copies
    }
    lassign [middle $part] x y
    $gate setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $gate setPlacementStatus PLACED
    leaf_buffer $leaf_master clock_leaf_[incr leaves] $output $part [$inst getGroup]
  }
}
puts "clock: [llength $gates] clock gates moved to their registers, $copies copies for parts further than 120 um"

# registers without a gate
# These are taken in groups of at most 8 within 120 um and get two buf_1 and a buf_4 in series, which
# stand in for a gate and its buffer, so that every sink of a tap has about the same time behind it.
# Groups by count alone left sparse registers 0.26 ns slews at the slow corner.
proc split_groups {iterms} {
  if {[llength $iterms] <= 8} { return [list $iterms] }
  set xs [lmap iterm $iterms { lindex [centre $iterm] 0 }]
  set ys [lmap iterm $iterms { lindex [centre $iterm] 1 }]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lmap pair [lsort -integer -index 1 [lmap iterm $iterms { list $iterm [lindex [centre $iterm] $axis] }]] { lindex $pair 0 }]
  set half [expr {[llength $sorted] / 2}]
  concat [split_groups [lrange $sorted 0 [expr {$half - 1}]]] [split_groups [lrange $sorted $half end]]
}
set head_master [[ord::get_db] findMaster sg13g2_buf_1]
set pairs 0
foreach net [list [[[block] findBTerm clk_core] getNet] [[[[block] findInst u_trk_clock_gate/u_cell] findITerm GCLK] getNet]] {
  set by_group {}
  foreach iterm [clock_loads $net] {
    if {![regexp {^sg13g2_s?df} [[[$iterm getInst] getMaster] getName]]} continue
    set group [[$iterm getInst] getGroup]
    dict lappend by_group [expr {$group eq "NULL" ? "" : [$group getName]}] $iterm
  }
  dict for {group_name iterms} $by_group {
    foreach members [concat {*}[lmap part [split_groups $iterms] { split_span $part [dbu 120.0] }]] {
      incr pairs
      set group [expr {$group_name eq "" ? "NULL" : [[block] findGroup $group_name]}]
      set leaf [leaf_buffer $leaf_master clock_pair_$pairs $net $members $group]
      set buffer [[tree_driver $leaf] getInst]
      set first [leaf_buffer $head_master clock_pair_${pairs}_second $net [list [$buffer findITerm A]] $group]
      leaf_buffer $head_master clock_pair_${pairs}_first $net [list [[[tree_driver $first] getInst] findITerm A]] $group
    }
  }
}
puts "clock: $pairs groups of registers without a gate behind three buffers"

# trunks
# Both trunks are built here from the floorplan, mostly of buf_16 cells. Every path from a trunk's root
# to a tap has the same number of buffers on matched steps, so the trunk is balanced by construction.
# No vertical layer crosses a memory row, so every vertical run passes west of a row or through one of
# its gaps.
set trunk_master [[ord::get_db] findMaster sg13g2_buf_16]
set row_height 3.78
set site_width 0.48
set core_x [expr {[[[block] getCoreArea] xMin] / double([[block] getDbUnitsPerMicron])}]
set core_y [expr {[[[block] getCoreArea] yMin] / double([[block] getDbUnitsPerMicron])}]
set strip_top [expr {[[lindex [[[block] findRegion $trk_region] getBoundaries] 0] yMin] / double([[block] getDbUnitsPerMicron])}]
set frame_bottom [expr {[[lindex [[[block] findRegion $frame_region] getBoundaries] 0] yMin] / double([[block] getDbUnitsPerMicron])}]
set trunk_cells {}
set trunk_nets {}

proc trunk_buffer {name input x y {master ""}} {
  if {$master eq ""} { set master $::trunk_master }
  set inst [odb::dbInst_create [block] $master $name]
  set net [odb::dbNet_create [block] ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $net
  set column [expr {round(($x - $::core_x) / $::site_width - [$master getWidth] / 2.0 / [dbu $::site_width])}]
  set row [expr {round(($y - $::core_y) / $::row_height)}]
  $inst setLocation [dbu [expr {$::core_x + $column * $::site_width}]] [dbu [expr {$::core_y + $row * $::row_height}]]
  $inst setPlacementStatus PLACED
  if {$y >= $::frame_bottom} {
    [[block] findGroup $::frame_region] addInst $inst
  } elseif {$y >= $::strip_top} {
    [[block] findGroup $::trk_region] addInst $inst
  } else {
    odb::dbIntProperty_create $inst always_on 1
  }
  lappend ::trunk_cells $inst
  lappend ::trunk_nets $net
  return $net
}

# one buffer at each point of a path, each driving the next
proc trunk_path {name input points} {
  set net $input
  set index 0
  foreach point $points {
    set net [trunk_buffer ${name}_[incr index] $net {*}$point]
  }
  return $net
}

# H tree: each level splits in two along x or y by the given half span, with a buffer at each end
proc trunk_tree {name input x y levels} {
  if {[llength $levels] == 0} { return [list [list $input $x $y]] }
  lassign [lindex $levels 0] axis span
  set ends {}
  foreach side {-1 1} tag {a b} {
    set end_x [expr {$axis eq "x" ? $x + $side * $span : $x}]
    set end_y [expr {$axis eq "y" ? $y + $side * $span : $y}]
    set net [trunk_buffer $name$tag $input $end_x $end_y]
    lappend ends {*}[trunk_tree $name$tag $net $end_x $end_y [lrange $levels 1 end]]
  }
  return $ends
}

# clock pin and domain gate
set core_net [[[block] findBTerm clk_core] getNet]
set core_sinks [clock_loads $core_net]
set pin_x [expr {[[[[block] findBTerm clk_core] getBBox] xMin] / double([[block] getDbUnitsPerMicron])}]
set pin_net [trunk_buffer clock_pin $core_net $pin_x 16.0]

# The domain gate goes to the strip's top row west of the baseline memories, where the tracking trunk
# can rise west of the label south row.
set domain_gate [[block] findInst u_trk_clock_gate/u_cell]
set gated [[$domain_gate findITerm GCLK] getNet]
set trk_sinks [clock_loads $gated]
set gate_y [expr {$core_y + floor(($strip_top - $core_y) / $row_height - 2) * $row_height}]
$domain_gate setLocation [dbu 1150.0] [dbu $gate_y]
foreach iterm $core_sinks {
  $iterm disconnect
  if {[$iterm getInst] eq $domain_gate} { $iterm connect $pin_net }
}
foreach iterm $trk_sinks { $iterm disconnect }
set trk_root [trunk_buffer trk_clock_root $gated 1190.0 $gate_y]

# tracking trunk
# From the root up to the branch point P, then one arm to the middle of the label band and one through
# the gaps at x 1490 and 1593 to the frame band. Each arm ends in an H tree of 16 columns, in four rows
# of taps over the label band, which cover it from the strip to the label north row, and in one row over
# the frame band, so that a tap of either band has about 40 sinks. Both arms have seven buffers to every
# tap, the tap included. With equal wire the routed frame taps led the label taps by 72 ps, because the
# frame arm's two extra buffers each drive one short step where the label arm's last two drive a branch
# each. The frame arm therefore takes them in steps of 363 um and 260 um, the first through a buf_8.
set columns {{x 740.0} {x 370.0} {x 185.0} {x 92.5}}
set branch [trunk_path trk_common $trk_root {{1050.0 470.0} {1270.0 900.0} {1490.0 1298.5}}]
set label_centre [trunk_path trk_label $branch {{1490.0 876.0}}]
set frame_step [trunk_buffer trk_frame_1 $branch 1593.0 1645.0]
set frame_step [trunk_buffer trk_frame_2 $frame_step 1333.0 1748.0 [[ord::get_db] findMaster sg13g2_buf_8]]
set frame_centre [trunk_buffer trk_frame_3 $frame_step 1593.0 1748.0]
set taps {}
foreach end [trunk_tree trk_label $label_centre 1490.0 876.0 [concat $columns {{y 260.0} {y 130.0}}]] {
  lappend taps [list label {*}$end]
}
foreach end [trunk_tree trk_frame $frame_centre 1593.0 1748.0 $columns] {
  lappend taps [list frame {*}$end]
}

# always-on trunk along the strip, below the baseline memories
# The always-on taps are held back to the tracking taps by a chain of buffers in the strip, since the
# port registers of both trees must lie within 0.5 ns of their mean and the paths between the domains
# would otherwise need hold buffers.
set aon_delay_stages 9
set aon_points {}
for {set stage 0} {$stage < $aon_delay_stages} {incr stage} {
  lappend aon_points [list [expr {1490.0 + ($stage % 2 ? 120.0 : -120.0)}] [expr {30.0 + 10.0 * $stage}]]
}
lappend aon_points {1490.0 88.0}
set aon_centre [trunk_path aon_common $pin_net $aon_points]
foreach end [trunk_tree aon $aon_centre 1490.0 88.0 [concat $columns {{y 38.0}}]] {
  lappend taps [list aon {*}$end]
}

# sinks to the nearest tap of their band
proc nearest_tap {band point} {
  set best ""
  foreach tap $::taps {
    lassign $tap tap_band net x y
    if {$tap_band ne $band} continue
    set distance [expr {abs([lindex $point 0] - [dbu $x]) + abs([lindex $point 1] - [dbu $y])}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}
foreach iterm [concat $trk_sinks $core_sinks] {
  set inst [$iterm getInst]
  if {$inst eq $domain_gate} continue
  set group [$inst getGroup]
  set band [expr {$group eq "NULL" ? "aon" : ([$group getName] eq $frame_region ? "frame" : "label")}]
  $iterm connect [nearest_tap $band [centre $iterm]]
}
set tap_nets [lsort -unique [lmap tap $taps { lindex $tap 1 }]]
foreach net $tap_nets { set tap_net([$net getName]) 1 }
foreach tap $taps {
  lassign $tap band net x y
  dict incr tap_sinks $band [llength [clock_loads $net]]
}
puts "clock: [llength $trunk_cells] trunk buffers, [llength $tap_nets] taps, sinks by band: $tap_sinks"

# tap clusters
# Every sink of a tap is a gate, a buffer or a memory, and the builder adds nothing in front of sinks
# that drive trees of their own, so a tap would drive them all. They are split by place into groups of
# at most 8, each behind a buf_8 at its middle.
set group_master [[ord::get_db] findMaster sg13g2_buf_8]
set group_drivers 0
proc drive_groups {net} {
  set loads [clock_loads $net]
  if {[llength $loads] == 0} return
  foreach members [split_groups $loads] {
    leaf_buffer $::group_master clock_group_[incr ::group_drivers] $net $members [[[lindex $members 0] getInst] getGroup]
  }
  if {[llength [clock_loads $net]] > 8} { drive_groups $net }
}
foreach net $tap_nets { drive_groups $net }
puts "clock: $group_drivers group buffers below the taps"

# The trunk nets are kept from repair. Its cells are not marked, since the power connection of every
# later stage refuses a marked cell.
foreach net $trunk_nets {
  if {![info exists tap_net([$net getName])]} { $net setDoNotTouch 1 }
}
detailed_placement

# builder
# It is given the tap nets too but adds nothing below them, since every sink there drives a tree of its
# own. It builds the clk_afe tree.
clock_tree_synthesis -clk_nets [concat [lmap net $tap_nets { $net getName }] clk_afe] \
  -sink_clustering_size 8 -sink_clustering_max_diameter 60 -max_skew 0.12 -no_insertion_delay
assign_domains
detailed_placement

# memory clocks ahead of their read registers
# A memory read leaves about 0.4 ns after its clock to output. Each memory clock pin therefore goes to
# the net on its way up to the tap whose edge leads the mean of its port's read registers by closest
# to 0.4 ns, where that net drives fewer than 8 pins.
proc read_registers {net depth} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_s?df} $master] && [[$iterm getMTerm] getName] eq "D"} {
      lappend found [$inst findITerm CLK]
    } elseif {[regexp {^sg13g2_buf_} $master] && $depth < 4} {
      lappend found {*}[read_registers [[$inst findITerm X] getNet] [expr {$depth + 1}]]
    }
  }
  return $found
}

proc late_arrival {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  sta::redirect_string_begin
  sta::report_arrival -scene slow -digits 4 [sta::find_pin $name]
  set text [sta::redirect_string_end]
  if {![regexp {\^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} { error "no clock arrival at $name" }
  return $late
}

estimate_parasitics -placement
set early 0
foreach memory [[block] getInsts] {
  if {![[$memory getMaster] isBlock]} continue
  foreach pin [$memory getITerms] {
    if {[[$pin getMTerm] getName] ni {A_CLK B_CLK} || [$pin getNet] eq "NULL"} continue
    set port [string index [[$pin getMTerm] getName] 0]
    set readers {}
    foreach data [$memory getITerms] {
      if {[string match ${port}_DOUT* [[$data getMTerm] getName]] && [$data getNet] ne "NULL"} {
        lappend readers {*}[read_registers [$data getNet] 0]
      }
    }
    if {[llength $readers] == 0} continue
    set target [expr {[tcl::mathop::+ {*}[lmap reader [lsort -unique $readers] { late_arrival $reader }]] / [llength [lsort -unique $readers]] - 0.4}]
    set net [$pin getNet]
    set best $net
    set best_error [expr {abs([late_arrival $pin] - $target)}]
    while {![info exists tap_net([$net getName])]} {
      set driver [tree_driver $net]
      if {$driver eq "" || ![regexp {^sg13g2_buf_} [[[$driver getInst] getMaster] getName]]} break
      set net [[[$driver getInst] findITerm A] getNet]
      set up [tree_driver $net]
      if {$up eq "" || [llength [clock_loads $net]] >= 8} continue
      set error [expr {abs([late_arrival $up] - $target)}]
      if {$error < $best_error} {
        set best $net
        set best_error $error
      }
    }
    if {$best ne [$pin getNet]} {
      $pin disconnect
      $pin connect $best
      incr early
    }
  }
}
puts "clock: $early memory clock pins moved up their tree"

# The port budgets count from the mean arrival at the port registers, which the constraints take from
# the tree once it is built.
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# repair against the tree
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.0
assign_domains
detailed_placement

# hold
# SRAM inputs get 0.1 ns more hold margin than the registers, as pin uncertainty on the memories'
# clock pins for this repair only, because their hold grows steeply with slew and the extracted
# wires come later.
set sram_clocks [get_pins -of_objects [get_cells -hierarchical * -filter "ref_name =~ RM_IHPSG13_*"] -filter "name =~ *_CLK"]
set_clock_uncertainty -hold 0.15 $sram_clocks
estimate_parasitics -placement
repair_timing -hold -hold_margin 0.03
unset_clock_uncertainty -hold $sram_clocks
assign_domains
detailed_placement
connect_supplies
check_placement

# reports
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_clock_skew -digits 3
report_check_types -max_fanout -max_slew -max_capacitance -violators
report_checks -path_delay max -group_path_count 10 -digits 3
report_checks -path_delay min -group_path_count 5 -digits 3
report_checks -path_delay min -to [get_pins -of_objects [get_cells -hierarchical * -filter "ref_name =~ RM_IHPSG13_*"] -filter "direction == input"] -digits 3
report_design_area
report_checks -path_delay max -from [get_cells -hierarchical * -filter "ref_name =~ RM_IHPSG13_*"] -digits 3 -format full_clock_expanded

save_stage cts
