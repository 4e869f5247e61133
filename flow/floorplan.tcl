source flow/setup.tcl

read_verilog $::env(NETLIST)
link_design $design
read_sdc constraints/func.sdc

foreach inst [[block] getInsts] {
  odb::dbIntProperty_create $inst netlist 1
}

# outline
# The outline follows from the netlist. Each region is sized for 62% of its area outside the memories,
# with the cells as placed: every flop 16.3 um2 larger once it is a scan flop, and the clock trees and
# timing repair a further 15%. The core is a 3:2 rectangle in whole sites and rows. The always-on
# strip is an even number of rows along the south edge, so that the rail on the boundary with the
# tracking region is VSS, which both domains share.
set site_width 0.48
set row_height 3.78
set utilization 0.62
set scan_growth 16.3
set layout_growth 1.15
set need {aon 0.0 trk 0.0}
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / [[block] getDbUnitsPerMicron] ** 2}]
  set domain [expr {[string match "$trk_prefix*" [plain_name $inst]] ? "trk" : "aon"}]
  if {[$master isBlock]} {
    dict set need $domain [expr {[dict get $need $domain] + $area}]
    continue
  }
  if {[string match sg13g2_dfrbp* [$master getName]]} { set area [expr {$area + $scan_growth}] }
  dict set need $domain [expr {[dict get $need $domain] + $area * $layout_growth / $utilization}]
}
set core_area [expr {[dict get $need aon] + [dict get $need trk]}]
set core_sites [expr {int(ceil(sqrt(1.5 * $core_area) / $site_width))}]
set core_rows [expr {int(ceil(sqrt($core_area / 1.5) / $row_height))}]
set strip_rows [expr {2 * int(ceil([dict get $need aon] / ($core_sites * $site_width) / $row_height / 2))}]
set margin_x 10.08
set margin_y 11.34
set core_width [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]
set strip_height [expr {$strip_rows * $row_height}]
puts [format "floorplan: core %.2f x %.2f um, strip %.2f um tall, needed %.3f mm2 always-on and %.3f mm2 tracking" \
  $core_width $core_height $strip_height [expr {[dict get $need aon] / 1e6}] [expr {[dict get $need trk] / 1e6}]]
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

# tracking region
set dbu [[block] getDbUnitsPerMicron]
proc dbu {value} { expr {round($value * [[block] getDbUnitsPerMicron])} }
set region [odb::dbRegion_create [block] $trk_region]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region [dbu $x0] [dbu $strip_top] [dbu $x1] [dbu $y1]
set group [odb::dbGroup_create $region $trk_region]
set trk_cells 0
foreach inst [[block] getInsts] {
  if {[string match "$trk_prefix*" [plain_name $inst]]} {
    $group addInst $inst
    incr trk_cells
  }
}
puts "floorplan: $trk_cells cells in $trk_region"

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
proc place_row {insts pin_y orient} {
  set x [dbu $::x1]
  foreach inst [lreverse $insts] {
    set master [$inst getMaster]
    set y [expr {$orient eq "MX" ? [dbu $pin_y] - [$master getHeight] : [dbu $pin_y]}]
    set x [expr {$x - [$master getWidth]}]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    set x [expr {$x - [dbu $::memory_gap]}]
  }
}

proc height_of {inst} {
  expr {[[$inst getMaster] getHeight] / double([[block] getDbUnitsPerMicron])}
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

# baseline row at the top of the strip, pins south to ingest, two rows below the boundary so that its
# keep-out stays in the strip
place_row $baselines [expr {$strip_top - 2 * $row_height - $sram_1p_height}] R0

# frame group: the delta and filtered frames in two facing rows, the north one against the north edge
# The band between them holds the frame writer and the filter, so it is sized for their cells at the
# region's utilization, and the rest of the height goes to the label band. A wider band fills with
# labeler logic, whose nets can leave it only through its west end, because no vertical layer crosses
# a memory row. The filtered banks, which the labeler reads, stand westmost in the south row, next to
# the west channel that leads to the label band.
set frame_need 0.0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![regexp {^u_trk/u_(frame_writer|filter)/} [plain_name $inst]]} continue
  set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu ** 2}]
  if {[string match sg13g2_dfrbp* [$master getName]]} { set area [expr {$area + $scan_growth}] }
  set frame_need [expr {$frame_need + $area * $layout_growth / $utilization}]
}
set frame_band [expr {max(150.0, ceil($frame_need / $core_width / $row_height) * $row_height)}]
set frame_north_pins [expr {$y1 - $sram_1p_height}]
set frame_south_pins [expr {$frame_north_pins - $frame_band}]
place_row [lrange $deltas 0 5] $frame_north_pins R0
place_row [concat $filtered [lrange $deltas 6 7]] $frame_south_pins MX

# label group: label and statistics banks, the logic band, statistics and track state
# The label banks stand westmost, under the filtered banks, so that the labeler lies near both and
# the west channel. The south row stands on the domain boundary, two rows up so that its keep-out stays
# in the region, because logic under it could reach the band only around its west end.
set group_gap 40.0
set label_north_pins [expr {$frame_south_pins - $sram_1p_height - $group_gap - $sram_2p_height}]
set label_south_pins [expr {$strip_top + 2 * $row_height + $sram_2p_height}]
set label_band [expr {$label_north_pins - $label_south_pins}]
place_row [concat $labels [lrange $stats 0 1]] $label_north_pins R0
place_row [concat [lrange $stats 2 3] $tracks] $label_south_pins MX
puts [format "floorplan: frame band %.1f um for %.3f mm2, label band %.1f um" $frame_band [expr {$frame_need / 1e6}] $label_band]

# keep-outs around the memories
cut_rows -halo_width_x $halo -halo_width_y $halo -row_min_width [expr {$memory_gap - 2 * $halo + 1.0}]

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
