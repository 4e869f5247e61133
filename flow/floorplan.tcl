source flow/setup.tcl

read_verilog $::env(NETLIST)
link_design $design
read_sdc constraints/func.sdc

foreach inst [[block] getInsts] {
  odb::dbIntProperty_create $inst netlist 1
}

# Timing repair may rebuild a clamp from other cells, which then follow their driver into the
# tracking group. The clamps are kept as instantiated.
foreach inst [[block] getInsts] {
  if {[string match u_clamp_* [plain_name $inst]]} { $inst setDoNotTouch 1 }
}

# outline
# Fixed figures, so that a netlist change shows as utilization and never moves the outline. Each region
# holds its cells and memories within its band under 62% of its area, from the areas placed after the
# ECO stage on the previous outline (runs/outline.rst). The strip has an even number of rows, which
# keeps the rail on the domain boundary on VSS.
set site_width 0.48
set row_height 3.78
set core_sites 6443
set core_rows 543
set strip_rows 82
set margin_x 10.08
set margin_y 11.34
set core_width [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]
set strip_height [expr {$strip_rows * $row_height}]

# planned utilization, counting memories
# Synthesized cells grow by the scan flops and by the clock trees and repair. The factors are the cell
# area placed after the ECO stage over this estimate without them, on the previous outline.
set scan_growth 16.3
set growth {aon 1.200 trk 1.160}
set cells {aon 0.0 trk 0.0}
set memories {aon 0.0 trk 0.0}
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / [[block] getDbUnitsPerMicron] ** 2}]
  set domain [expr {[string match "$trk_prefix*" [plain_name $inst]] ? "trk" : "aon"}]
  if {[$master isBlock]} {
    dict set memories $domain [expr {[dict get $memories $domain] + $area}]
    continue
  }
  if {[string match sg13g2_dfrbp* [$master getName]]} { set area [expr {$area + $scan_growth}] }
  dict set cells $domain [expr {[dict get $cells $domain] + $area * [dict get $growth $domain]}]
}
set region_area [dict create aon [expr {$core_width * $strip_height}] \
  trk [expr {$core_width * ($core_height - $strip_height)}]]
foreach domain {aon trk} {
  set used [expr {[dict get $cells $domain] + [dict get $memories $domain]}]
  puts [format "floorplan: %s planned utilization %.1f%% against 62%% counting memories (%.3f mm2 cells + %.3f mm2 memories over %.3f mm2)" \
    $domain [expr {100.0 * $used / [dict get $region_area $domain]}] [expr {[dict get $cells $domain] / 1e6}] \
    [expr {[dict get $memories $domain] / 1e6}] [expr {[dict get $region_area $domain] / 1e6}]]
}
puts [format "floorplan: core %.2f x %.2f um, strip %.2f um tall" $core_width $core_height $strip_height]
set x0 $margin_x
set y0 $margin_y
set x1 [expr {$x0 + $core_width}]
set y1 [expr {$y0 + $core_height}]
set strip_top [expr {$y0 + $strip_height}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 [expr {$x1 + $margin_x}] [expr {$y1 + $margin_y}]] \
  -core_area [list $x0 $y0 $x1 $y1]

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28

# tracking bands
# The frame writer and the filter are fenced into the frame band, and the rest of u_trk into the label
# group's part of the region, because the placer otherwise spreads units across the memory rows and
# their nets run around the rows' west ends. Synthesis names registers, clock gates and memories by
# unit but not the logic between them. Each unnamed cell joins the band of the cells that it drives,
# since logic belongs to the registers that it feeds: the labeler's logic behind the filtered banks'
# read registers, which voted by all neighbours joined the frame band, so that labeler paths crossed
# the rows twice. A cell that drives no placed cell then follows its drivers. Nets of more than 32
# pins (enables, resets, configuration) are not counted.
set dbu [[block] getDbUnitsPerMicron]
proc dbu {value} { expr {round($value * [[block] getDbUnitsPerMicron])} }
set band {}
set unnamed {}
foreach inst [[block] getInsts] {
  set name [plain_name $inst]
  if {![string match "$trk_prefix*" $name]} continue
  if {[regexp {^u_trk/u_(frame_writer|filter)(_reset)?/} $name]} {
    dict set band $inst frame
  } elseif {[regexp {^u_trk/u_[a-z_]+/} $name]} {
    dict set band $inst label
  } else {
    lappend unnamed $inst
  }
}
proc band_votes {inst side} {
  set votes {frame 0 label 0}
  foreach iterm [$inst getITerms] {
    if {$side eq "loads" ? ![$iterm isOutputSignal] : ![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getITermCount] > 32} continue
    foreach other [$net getITerms] {
      if {$other eq $iterm} continue
      set neighbour [$other getInst]
      if {[dict exists $::band $neighbour]} { dict incr votes [dict get $::band $neighbour] }
    }
  }
  return $votes
}
foreach side {loads drivers} {
  set changed 1
  while {$changed && [llength $unnamed]} {
    set changed 0
    set decided {}
    set left {}
    foreach inst $unnamed {
      set votes [band_votes $inst $side]
      if {[dict get $votes frame] + [dict get $votes label] == 0} {
        lappend left $inst
      } else {
        lappend decided $inst [expr {[dict get $votes frame] > [dict get $votes label] ? "frame" : "label"}]
      }
    }
    foreach {inst which} $decided {
      dict set band $inst $which
      set changed 1
    }
    set unnamed $left
  }
}
foreach inst $unnamed { dict set band $inst label }

# memories by unit
proc memories {unit} {
  set found {}
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] ni $::macros} continue
    set name [plain_name $inst]
    if {[string match "*/$unit/*" /$name]} { lappend found [list $name $inst] }
  }
  lmap pair [lsort -dictionary -index 0 $found] { lindex $pair 1 }
}

# A row of memories is placed flush with the east edge of the core, the first in the list westmost, with
# its pin side on the given line. Neighbours stand 30 um apart: no vertical layer crosses a memory, so
# these gaps carry the vertical routes through a row, about 120 tracks on Metal2 and Metal4 each. The
# gaps hold no rows, which would have no straps to feed them. The positions are set directly, since
# snapping the pins to tracks could move neighbours onto each other.
set halo 6.0
set memory_gap 30.0
proc place_row {insts pin_y orient {gaps 30.0}} {
  if {[llength $gaps] == 1} { set gaps [lrepeat [expr {[llength $insts] - 1}] $gaps] }
  set x [dbu $::x1]
  foreach inst [lreverse $insts] gap [concat [lreverse $gaps] 0] {
    set master [$inst getMaster]
    set y [expr {$orient eq "MX" ? [dbu $pin_y] - [$master getHeight] : [dbu $pin_y]}]
    set x [expr {$x - [$master getWidth]}]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    set x [expr {$x - [dbu $gap]}]
  }
}

proc height_of {inst} {
  expr {[[$inst getMaster] getHeight] / double([[block] getDbUnitsPerMicron])}
}

set baselines [memories u_ingest]
set deltas [memories u_frame_writer]
set filtered [memories u_filter]
set labels [memories u_labeler]
set stats [memories u_stats]
set tracks [memories u_tracker]
foreach {name list count} [list baselines $baselines 4 deltas $deltas 8 filtered $filtered 4 labels $labels 2 stats $stats 4 tracks $tracks 1] {
  if {[llength $list] != $count} {
    error "floorplan: found [llength $list] memories for $name, expected $count"
  }
}
set sram_1p_height [height_of [lindex $deltas 0]]
set sram_2p_height [height_of [lindex $stats 0]]

# routing channels
# No vertical layer crosses a memory, so a net passes a row only through a gap or around its west end.
# A gap is sized from the nets that must pass it, at the Metal2 and Metal4 tracks that the global router
# leaves (half of Metal2, 85% of Metal4).
set tracks_per_um [expr {(1.0 - 0.5) / 0.48 + (1.0 - 0.15) / 0.48}]
proc channel_for {nets} {
  expr {ceil($nets / $::tracks_per_um / $::site_width) * $::site_width}
}

# nets across the domain boundary
set boundary_nets 0
foreach net [[block] getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK}} continue
  set aon [expr {[llength [$net getBTerms]] > 0}]
  set trk 0
  foreach iterm [$net getITerms] {
    if {[string match "$trk_prefix*" [plain_name [$iterm getInst]]]} { set trk 1 } else { set aon 1 }
  }
  if {$aon && $trk} { incr boundary_nets }
}
set boundary_channel [channel_for $boundary_nets]
puts [format "floorplan: %d nets cross the domain boundary, boundary channel %.2f um wide for %d tracks" \
  $boundary_nets $boundary_channel [expr {int($boundary_channel * $tracks_per_um)}]]

# nets into the frame group
# The filtered banks' read data and the nets from the strip to the frame band met in one 50 um gap of
# the label north row and overflowed it, so every gap between the groups takes both sets.
set read_nets 0
foreach memory $filtered {
  foreach iterm [$memory getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { incr read_nets }
  }
}
set frame_strip_nets 0
foreach net [[block] getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK}} continue
  set frame 0
  set aon [expr {[llength [$net getBTerms]] > 0}]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![string match "$trk_prefix*" [plain_name $inst]]} {
      set aon 1
    } elseif {[dict exists $band $inst] && [dict get $band $inst] eq "frame"} {
      set frame 1
    }
  }
  if {$aon && $frame} { incr frame_strip_nets }
}
set crossing_gap [channel_for [expr {$read_nets + $frame_strip_nets}]]
puts [format "floorplan: %d read nets of the filtered banks and %d nets from the strip to the frame band, gaps of %.2f um between the groups for %d tracks" \
  $read_nets $frame_strip_nets $crossing_gap [expr {int($crossing_gap * $tracks_per_um)}]]

# frame group
# The band between the facing rows holds the frame writer and the filter. Its height is sized from the
# cells and memories of TRK_FRAME as placed on the previous outline (1.032 mm2), so that the frame
# region ends no denser than the label region: 143 rows of the fence at 61.7%, of which 81 are the
# memory rows and the channel between the groups.
set frame_band [expr {62 * $row_height}]
set frame_north_pins [expr {$y1 - $sram_1p_height}]
set frame_south_pins [expr {$frame_north_pins - $frame_band}]
place_row [lrange $deltas 0 5] $frame_north_pins R0
place_row [concat $filtered [lrange $deltas 6 7]] $frame_south_pins MX $crossing_gap

# label group
# The nets through the gaps jog from one row's gaps to the other's in the channel between the groups.
# At 60 um that channel overflowed, so its height carries them all on the Metal3 and Metal5 tracks that
# the router leaves, less the 23% of Metal5 under straps.
set across_per_um [expr {(1.0 - 0.4) / 0.42 + (1.0 - 0.15) * (1.0 - 0.23) / 0.42}]
set group_gap [expr {ceil(($read_nets + $frame_strip_nets) / $across_per_um / $row_height) * $row_height}]
puts [format "floorplan: channel between the groups %.2f um tall for %d tracks" $group_gap [expr {int($group_gap * $across_per_um)}]]
set label_north_pins [expr {$frame_south_pins - $sram_1p_height - $group_gap - $sram_2p_height}]
set label_south_pins [expr {$strip_top + 2 * $row_height + $sram_2p_height}]
set label_band [expr {$label_north_pins - $label_south_pins}]
place_row [concat $labels [lrange $stats 0 1]] $label_north_pins R0 $crossing_gap

# boundary rows
# The boundary channel runs through the label south row between the statistics banks and on through the
# baseline row, whose halves stand either side. It lies between the command pins and the AFE pins.
place_row [concat [lrange $stats 2 3] $tracks] $label_south_pins MX [list $boundary_channel $memory_gap]
set channel_west [expr {[[[lindex $stats 2] getBBox] xMax] / double($dbu)}]
set east_half [expr {2 * [[[lindex $baselines 0] getMaster] getWidth] / double($dbu) + $memory_gap}]
place_row $baselines [expr {$strip_top - 2 * $row_height - $sram_1p_height}] R0 \
  [list $memory_gap [expr {$x1 - $east_half - $channel_west}] $memory_gap]
puts [format "floorplan: frame band %.1f um, label band %.1f um, boundary channel from x %.1f um" $frame_band $label_band $channel_west]

# tracking regions
# TRK holds the label group from the strip to the top of the label north row, and TRK_FRAME the frame
# group above it. Both are exclusive, so no always-on cell is placed in either. Their boundary is
# the first row edge above the label north row, since a row that both regions share takes no cell of
# either and was filled with cells on VDD.
set label_top [expr {$y0 + ceil(($label_north_pins + $sram_2p_height - $y0) / $row_height) * $row_height}]
foreach {name y_low y_high which} [list $trk_region $strip_top $label_top label $frame_region $label_top $y1 frame] {
  set region [odb::dbRegion_create [block] $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [dbu $x0] [dbu $y_low] [dbu $x1] [dbu $y_high]
  set group [odb::dbGroup_create $region $name]
  set count 0
  dict for {inst band_of} $band {
    if {$band_of eq $which} {
      $group addInst $inst
      incr count
    }
  }
  puts "floorplan: $count cells in $name"
}

# keep-outs around the memories
cut_rows -halo_width_x $halo -halo_width_y $halo -row_min_width [expr {max($crossing_gap, $boundary_channel) - 2 * $halo + 1.0}]

# The channel between the groups holds no cells. Cells there took the tracks of the routes that
# cross it, and could reach their units only around the west ends of the rows.
set label_west [dbu $x1]
foreach inst [concat $labels [lrange $stats 0 1]] {
  set label_west [expr {min($label_west, [[$inst getBBox] xMin])}]
}
odb::dbBlockage_create [block] [expr {$label_west - [dbu $halo]}] [dbu $label_top] [dbu $x1] [dbu [expr {$frame_south_pins - $sram_1p_height}]]

# The label rows mix single-port and two-port memories, which are 18 um taller. Cells in the space
# behind a shorter memory, up to the back edge of its row, reached their logic only around the row,
# so that space is blocked too.
proc block_behind {insts orient} {
  set halo [dbu $::halo]
  set backs {}
  foreach inst $insts {
    set box [$inst getBBox]
    lappend backs [expr {$orient eq "MX" ? [$box yMin] : [$box yMax]}]
  }
  set edge [expr {$orient eq "MX" ? [tcl::mathfunc::min {*}$backs] - $halo : [tcl::mathfunc::max {*}$backs] + $halo}]
  foreach inst $insts back $backs {
    set box [$inst getBBox]
    if {$orient eq "MX" && $back > $edge + $halo} {
      odb::dbBlockage_create [block] [expr {[$box xMin] - $halo}] $edge [expr {[$box xMax] + $halo}] $back
    } elseif {$orient eq "R0" && $back < $edge - $halo} {
      odb::dbBlockage_create [block] [expr {[$box xMin] - $halo}] $back [expr {[$box xMax] + $halo}] $edge
    }
  }
}
block_behind [concat $labels [lrange $stats 0 1]] R0
block_behind [concat [lrange $stats 2 3] $tracks] MX

# pins
# The three streams share the south edge in the neighbours' order, bit 0 westmost in each bus. The
# power-manager handshake sits on the west edge and the scan ports on the east edge, both within the
# always-on strip.
proc bus {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} { lappend bits "$name\[$bit\]" }
  return $bits
}
set south [concat \
  rpt_valid rpt_ready [bus rpt_data 64] rpt_last \
  cmd_valid cmd_ready [bus cmd_data 32] cmd_last \
  clk_core rst_core_n rst_afe_n clk_afe \
  afe_valid afe_ready [bus afe_data 64] afe_sof afe_eof]
set west {pm_sleep_req pm_sleep_ack pm_wake pm_idle}
set east [concat scan_en scan_mode [bus scan_in 16] [bus scan_out 16]]

set south_first [expr {$x0 + 0.07 * $core_width}]
set south_pitch [expr {floor((0.86 * $core_width / ([llength $south] - 1)) / 0.48) * 0.48}]
set x $south_first
foreach pin $south {
  place_pin -pin_name $pin -layer Metal2 -location [list $x 0] -force_to_die_boundary
  set x [expr {$x + $south_pitch}]
}

set y [expr {$y0 + 60.0}]
foreach pin $west {
  place_pin -pin_name $pin -layer Metal3 -location [list 0 $y] -force_to_die_boundary
  set y [expr {$y + 30.0}]
}

set y [expr {$y0 + 8.0}]
foreach pin $east {
  place_pin -pin_name $pin -layer Metal3 -location [list [expr {$x1 + $margin_x}] $y] -force_to_die_boundary
  set y [expr {$y + 3.36}]
}

connect_supplies
save_stage floorplan
