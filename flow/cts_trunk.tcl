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

# floorplan by query
# A row is the set of memories on one pin edge, and a band lies between the pin edges of two facing rows.
set dbu_um [expr {double([[block] getDbUnitsPerMicron])}]
set core_box [[block] getCoreArea]
set core_x1 [expr {[$core_box xMax] / $dbu_um}]
set core_y1 [expr {[$core_box yMax] / $dbu_um}]
set core_width [expr {$core_x1 - $core_x}]
set core_middle [expr {($core_x + $core_x1) / 2.0}]
proc memory_rows {} {
  set rows {}
  foreach inst [[block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set pin_edge [expr {[$inst getOrient] eq "MX" ? [$box yMax] : [$box yMin]}]
    dict lappend rows $pin_edge $inst
  }
  set sorted {}
  foreach pin_edge [lsort -integer [dict keys $rows]] {
    set row [dict get $rows $pin_edge]
    set row [lsort -command {apply {{a b} { expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]} }}} $row]
    lappend sorted [list [expr {$pin_edge / $::dbu_um}] $row]
  }
  return $sorted
}
# a row as {pin_edge west_end {{gap_middle gap_width} ...} bottom top}, in um
proc row_record {row} {
  lassign $row pin_edge insts
  set gaps {}
  set bottom Inf
  set top -Inf
  foreach west [lrange $insts 0 end-1] east [lrange $insts 1 end] {
    set gap_west [expr {[[$west getBBox] xMax] / $::dbu_um}]
    set gap_east [expr {[[$east getBBox] xMin] / $::dbu_um}]
    lappend gaps [list [expr {($gap_west + $gap_east) / 2.0}] [expr {$gap_east - $gap_west}]]
  }
  foreach inst $insts {
    set bottom [expr {min($bottom, [[$inst getBBox] yMin] / $::dbu_um)}]
    set top [expr {max($top, [[$inst getBBox] yMax] / $::dbu_um)}]
  }
  list $pin_edge [expr {[[[lindex $insts 0] getBBox] xMin] / $::dbu_um}] $gaps $bottom $top
}
proc gap_near {row x} {
  set best ""
  foreach gap [lindex $row 2] {
    set middle [lindex $gap 0]
    if {$best eq "" || abs($middle - $x) < abs($best - $x)} { set best $middle }
  }
  return $best
}
proc widest_gap {row} {
  lindex [lsort -real -index 1 [lindex $row 2]] end 0
}
# rows, south to north
foreach row [memory_rows] {
  set pin_edge [lindex $row 0]
  if {$pin_edge < $strip_top} { set baseline_row [row_record $row] }
  if {$pin_edge > $strip_top && ![info exists label_south_row]} { set label_south_row [row_record $row] }
  if {$pin_edge < $frame_bottom} { set label_north_row [row_record $row] }
  if {$pin_edge > $frame_bottom && ![info exists frame_south_row]} { set frame_south_row [row_record $row] }
  set frame_north_row [row_record $row]
}
set label_band_middle [expr {([lindex $label_south_row 0] + [lindex $label_north_row 0]) / 2.0}]
set frame_band_middle [expr {([lindex $frame_south_row 0] + [lindex $frame_north_row 0]) / 2.0}]
# the strip's logic under the baseline row
set aon_middle [expr {($core_y + [lindex $baseline_row 3]) / 2.0}]
set aon_height [expr {[lindex $baseline_row 3] - $core_y}]
puts [format "clock: label band %.1f to %.1f um, frame band %.1f to %.1f um, strip logic %.1f to %.1f um" \
  [lindex $label_south_row 0] [lindex $label_north_row 0] [lindex $frame_south_row 0] [lindex $frame_north_row 0] $core_y [lindex $baseline_row 3]]

# clock pin and domain gate
set core_net [[[block] findBTerm clk_core] getNet]
set core_sinks [clock_loads $core_net]
set pin_x [expr {[[[[block] findBTerm clk_core] getBBox] xMin] / double([[block] getDbUnitsPerMicron])}]
set pin_net [trunk_buffer clock_pin $core_net $pin_x [expr {$core_y + 4.66}]]

# The tracking trunk rises through the boundary channel, the widest gap of the label south row. The domain
# gate stands at the channel's foot in the strip's top rows, and the root buffer 40 um east of it.
set domain_gate [[block] findInst u_trk_clock_gate/u_cell]
set gated [[$domain_gate findITerm GCLK] getNet]
set trk_sinks [clock_loads $gated]
set rise_x [widest_gap $label_south_row]
set gate_y [expr {$core_y + floor(($strip_top - $core_y) / $row_height - 2) * $row_height}]
set gate_x [expr {$rise_x - 40.0}]
$domain_gate setLocation [dbu $gate_x] [dbu $gate_y]
foreach iterm $core_sinks {
  $iterm disconnect
  if {[$iterm getInst] eq $domain_gate} { $iterm connect $pin_net }
}
foreach iterm $trk_sinks { $iterm disconnect }
set trk_root [trunk_buffer trk_clock_root $gated [expr {$gate_x + 40.0}] $gate_y]

# tracking trunk
# The common path rises through the boundary channel, 34 um past the label south row, and halfway on to
# the branch point P under the label north row's gap nearest the middle of the core. One arm goes to the
# middle of the label band, the other through the frame south row's gap nearest P to the frame band, and
# each ends in an H tree on the middle of the core: 16 columns of taps at halves to sixteenths of the
# core width, in four rows over the label band (quarters and eighths of its height from the strip) and
# one over the frame band, about 40 sinks a tap. Every tap is seven buffers from P. The frame arm's two
# extra buffers drive one step each where the label arm's last two drive a branch each, and with equal
# wire the routed frame taps led by 72 ps. Its steps are therefore as long as the label arm's last two,
# with a buf_8 at the bend: one label row spacing plus the climb from the gap, then one spacing to the
# middle of the tree.
set columns [list [list x [expr {$core_width / 4.0}]] [list x [expr {$core_width / 8.0}]] \
  [list x [expr {$core_width / 16.0}]] [list x [expr {$core_width / 32.0}]]]
set label_rows [expr {([lindex $label_north_row 0] - $strip_top) / 4.0}]
set branch_x [gap_near $label_north_row $core_middle]
set branch_y [expr {[lindex $label_north_row 0] - 17.0}]
set rise_y [expr {[lindex $label_south_row 4] + 34.0}]
set branch [trunk_path trk_common $trk_root [list [list $rise_x $rise_y] \
  [list [expr {($rise_x + $branch_x) / 2.0}] [expr {($rise_y + $branch_y) / 2.0}]] [list $branch_x $branch_y]]]
set label_centre [trunk_path trk_label $branch [list [list $core_middle $label_band_middle]]]
set frame_gap [gap_near $frame_south_row $branch_x]
set frame_entry [expr {[lindex $frame_south_row 0] + 13.6}]
set offset [expr {$frame_gap - $core_middle}]
set side [expr {$offset >= 0 ? -1.0 : 1.0}]
set frame_bend_x [expr {$core_middle + $side * ($label_rows - abs($offset) / 2.0)}]
set frame_bend_y [expr {$frame_band_middle - abs($offset) / 2.0}]
if {abs($offset) > 2.0 * ($frame_band_middle - $frame_entry) || abs($offset) > 2.0 * $label_rows} {
  error "clock: the frame gap at x $frame_gap um lies too far from the middle of the core for matched steps"
}
set frame_step [trunk_buffer trk_frame_1 $branch $frame_gap $frame_entry]
set frame_step [trunk_buffer trk_frame_2 $frame_step $frame_bend_x $frame_bend_y [[ord::get_db] findMaster sg13g2_buf_8]]
set frame_centre [trunk_buffer trk_frame_3 $frame_step $core_middle $frame_band_middle]
set taps {}
foreach end [trunk_tree trk_label $label_centre $core_middle $label_band_middle \
  [concat $columns [list [list y $label_rows] [list y [expr {$label_rows / 2.0}]]]]] {
  lappend taps [list label {*}$end]
}
foreach end [trunk_tree trk_frame $frame_centre $core_middle $frame_band_middle $columns] {
  lappend taps [list frame {*}$end]
}
puts [format "clock: domain gate at (%.1f, %.1f) um, branch point P at (%.1f, %.1f) um, frame arm through x %.1f um" \
  $gate_x $gate_y $branch_x $branch_y $frame_gap]

# always-on trunk along the strip, below the baseline memories
# A chain of buffers holds the always-on taps back to the tracking taps, since the port registers of both
# trees must lie within 0.5 ns of their mean and paths between the domains would otherwise need hold
# buffers. The tree has the same 16 columns, in two rows a quarter of the strip's logic height from its
# middle.
set aon_delay_stages 9
set aon_points {}
for {set stage 0} {$stage < $aon_delay_stages} {incr stage} {
  lappend aon_points [list [expr {$core_middle + ($stage % 2 ? 120.0 : -120.0)}] \
    [expr {$core_y + ($stage + 2) * $aon_height / 16.0}]]
}
lappend aon_points [list $core_middle $aon_middle]
set aon_centre [trunk_path aon_common $pin_net $aon_points]
foreach end [trunk_tree aon $aon_centre $core_middle $aon_middle [concat $columns [list [list y [expr {$aon_height / 4.0}]]]]] {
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
