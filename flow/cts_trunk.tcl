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
