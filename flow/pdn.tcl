source flow/setup.tcl
load_stage floorplan

set um [[block] getDbUnitsPerMicron]
set die [[block] getDieArea]
set core [[block] getCoreArea]
set fence [lindex [[[block] findRegion $trk_region] getBoundaries] 0]
set boundary [$fence yMin]
set tech [ord::get_db_tech]
set metal5 [$tech findLayer Metal5]
set top_metal [$tech findLayer TopMetal1]

# domains
# The grid's tracking domain covers both placement fences, 0.7 um taller at both ends, because a
# domain that ends exactly on a row edge leaves the rail on that edge without vias.
set grid_region [odb::dbRegion_create [block] ${trk_region}_GRID]
set extra [expr {round(0.7 * $um)}]
odb::dbBox_create $grid_region [$fence xMin] [expr {$boundary - $extra}] [$fence xMax] [expr {[[[block] getCoreArea] yMax] + $extra}]
proc voltage_domains {} {
  set_voltage_domain -name CORE -power VDD -ground VSS
  set_voltage_domain -name TRK -region ${::trk_region}_GRID -power VDDT -ground VSS
}
voltage_domains

# rails and TopMetal1 straps
# The strap sizes follow from the IR drop budget in doc/layout.rst. VSS comes first in every set of
# straps, at the same offset in both domains, so its straps line up across the domain boundary. VDD and
# VDDT sit at different distances from VSS, so they never meet there. The via stacks from the rails
# are kept to four cuts across, because stacks as wide as the strap would block a quarter of the
# Metal2 and Metal4 tracks.
set strap_pitch 75.6
# The memory rows stand flush east, so the straps are counted from the east edge of the core. The
# eastmost VSS strap is centred 71.2 um inside it, and every strap keeps its place over the memory
# rows and the boundary channel's foot when the core width changes.
set core_width [expr {([$core xMax] - [$core xMin]) / double($um)}]
set strap_offset [expr {round(fmod($core_width - 71.2, $strap_pitch) * 1000) / 1000.0}]
set strap_width 10.0
foreach {grid domain power power_spacing} {core_grid CORE VDD 12.0 trk_grid TRK VDDT 26.0} {
  define_pdn_grid -name $grid -voltage_domains $domain
  add_pdn_stripe -grid $grid -layer Metal1 -width 0.44 -followpins
  add_pdn_stripe -grid $grid -layer TopMetal1 -width $strap_width -pitch $strap_pitch \
    -offset $strap_offset -spacing $power_spacing -nets [list VSS $power] -extend_to_boundary
  add_pdn_connect -grid $grid -layers {Metal1 TopMetal1} -max_columns 4
}
pdngen -dont_add_pins

# TopMetal1 over the memories
# The grid builder stops the core straps short of every memory, although the memories use nothing
# above Metal4. Each strap is therefore drawn again as one piece: VDD over the strip, VDDT over the
# tracking region and VSS from the south edge to the north edge, which joins VSS of both domains in
# metal.
foreach {net y0 y1} [list VDD [$die yMin] $boundary VDDT $boundary [$die yMax] VSS [$die yMin] [$die yMax]] {
  set columns {}
  set swire ""
  foreach wire [[[block] findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $top_metal} continue
      dict set columns [$box xMin] [$box xMax]
      set swire $wire
      odb::dbSBox_destroy $box
    }
  }
  foreach {x0 x1} $columns {
    odb::dbSBox_create $swire $top_metal $x0 $y0 $x1 $y1 STRIPE
  }
  puts "grid: [dict size $columns] TopMetal1 straps of $net"
}

# no rail stacks at the boundary channel's foot
# The routes from the boundary channel to the west of the strip, and from ingest to baseline banks 0
# and 1, turn west at the channel's foot and run in the strip's rows under those banks. A rail stack
# takes four of the 24 horizontal tracks of its gcell row, and the rows at the first two straps west of
# the foot overflowed by one track. Those two straps have no rail stacks below the banks, and the rails
# there are fed at the next straps of their nets on either side.
set banks [lsort -integer -index 0 [lmap inst [[block] getInsts] {
  if {[[$inst getMaster] getName] ni $macros || [in_trk $inst]} continue
  list [[$inst getBBox] xMin] [[$inst getBBox] xMax] [[$inst getBBox] yMin]
}]]
set widest 0
foreach west [lrange $banks 0 end-1] east [lrange $banks 1 end] {
  if {[lindex $east 0] - [lindex $west 1] > $widest} {
    set widest [expr {[lindex $east 0] - [lindex $west 1]}]
    set foot_west [lindex $west 1]
    set bank_bottom [lindex $west 2]
  }
}
set reach [expr {round($strap_pitch * $um)}]
set removed 0
set foot_straps 0
foreach net {VDD VSS} {
  set straps {}
  foreach swire [[[block] findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $top_metal} continue
      if {[$box xMax] > $foot_west - $reach && [$box xMin] < $foot_west} { lappend straps [list [$box xMin] [$box xMax]] }
    }
  }
  incr foot_straps [llength $straps]
  foreach swire [[[block] findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {!([$box isVia] || [$box getWireShapeType] eq "DRCFILL") || [$box yMax] > $bank_bottom} continue
      set middle [expr {([$box xMin] + [$box xMax]) / 2}]
      foreach strap $straps {
        if {$middle > [lindex $strap 0] && $middle < [lindex $strap 1]} {
          odb::dbSBox_destroy $box
          incr removed
          break
        }
      }
    }
  }
}
puts [format "grid: %d straps within %.1f um west of the boundary channel's foot at x %.1f um, %d rail stack shapes below the baseline banks removed" \
  $foot_straps $strap_pitch [expr {$foot_west / double($um)}] $removed]

# Metal5 straps
# The grid builder can't take Metal5 straps over the rows together with the rails, so they are drawn
# here. Each lies centred on a rail of its own net, which keeps it clear of the other net's
# via stacks from the rails to TopMetal1. A set of VSS and power straps repeats every eight rows, which
# also crosses the Metal4 supply bars of every memory, the shortest of them 38.8 um tall.
set row_height [expr {round(3.78 * $um)}]
set rails [expr {([$core yMax] - [$core yMin]) / $row_height}]
set m5_width [expr {round(3.0 * $um)}]
set rail_of_boundary [expr {($boundary - [$core yMin]) / $row_height}]
set m5_wires {}
foreach net {VDD VDDT VSS} {
  dict set m5_wires $net [odb::dbSWire_create [[block] findNet $net] ROUTED]
}
set straps 0
for {set rail 1} {$rail < $rails} {incr rail} {
  switch [expr {$rail % 8}] {
    2 { set net VSS }
    5 { set net [expr {$rail < $rail_of_boundary ? "VDD" : "VDDT"}] }
    default { continue }
  }
  set y [expr {[$core yMin] + $rail * $row_height}]
  if {$net eq "VDDT"} {
    set x0 [$core xMin]
    set x1 [$core xMax]
  } else {
    set x0 [$die xMin]
    set x1 [$die xMax]
  }
  odb::dbSBox_create [dict get $m5_wires $net] $metal5 $x0 [expr {$y - $m5_width / 2}] $x1 [expr {$y + $m5_width / 2}] STRIPE
  incr straps
}
puts "grid: $straps Metal5 straps"

# vias to the straps and the memories
pdngen -reset
voltage_domains
define_pdn_grid -name existing -existing
add_pdn_connect -grid existing -layers {Metal5 TopMetal1}
proc sram_patterns {in_domain} {
  set patterns {}
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] ni $::macros || [in_trk $inst] != $in_domain} continue
    lappend patterns "^[regsub -all {[][\\.*+?(){}^$|/]} [$inst getName] {\\&}]\$"
  }
  return $patterns
}
foreach {grid domain in_domain} {aon_sram_grid CORE 0 trk_sram_grid TRK 1} {
  define_pdn_grid -macro -name $grid -instances [sram_patterns $in_domain] -voltage_domains $domain -grid_over_boundary
  add_pdn_connect -grid $grid -layers {Metal4 Metal5}
}
pdngen -dont_add_pins

# supply pins
# A tap that finds no strap is reported and left out, and the floorplan check fails on the count.
# Each tap is a block pin on the end of one strap at the die edge, on the strap nearest the wanted
# place, given from the core's south-west corner. TopMetal1 straps end on the north and south edges and
# Metal5 straps on the east and west.
proc dbu {value} { expr {round($value * [[block] getDbUnitsPerMicron])} }
proc add_tap {net layer_name edge target} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set die [[block] getDieArea]
  set core [[block] getCoreArea]
  set origin [expr {$edge in {south north} ? [$core xMin] : [$core yMin]}]
  set best ""
  set best_gap ""
  foreach swire [[[block] findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $layer} continue
      switch $edge {
        south { set reaches [expr {[$box yMin] <= [$die yMin]}]; set at [expr {([$box xMin] + [$box xMax]) / 2}] }
        north { set reaches [expr {[$box yMax] >= [$die yMax]}]; set at [expr {([$box xMin] + [$box xMax]) / 2}] }
        east  { set reaches [expr {[$box xMax] >= [$die xMax]}]; set at [expr {([$box yMin] + [$box yMax]) / 2}] }
        west  { set reaches [expr {[$box xMin] <= [$die xMin]}]; set at [expr {([$box yMin] + [$box yMax]) / 2}] }
      }
      if {!$reaches} continue
      set gap [expr {abs($at - $origin - [dbu $target])}]
      if {$best eq "" || $gap < $best_gap} { set best $box; set best_gap $gap }
    }
  }
  if {$best eq ""} {
    puts "taps: MISSING, no $layer_name strap of $net reaches the $edge edge"
    return
  }

  set bterm [[block] findBTerm $net]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create [[block] findNet $net] $net]
    $bterm setIoType INOUT
    $bterm setSigType [[[block] findNet $net] getSigType]
  }
  switch $edge {
    south { set box [list [$best xMin] [$die yMin] [$best xMax] [$core yMin]] }
    north { set box [list [$best xMin] [$core yMax] [$best xMax] [$die yMax]] }
    east  { set box [list [$core xMax] [$best yMin] [$die xMax] [$best yMax]] }
    west  { set box [list [$die xMin] [$best yMin] [$core xMin] [$best yMax]] }
  }
  set pin [odb::dbBPin_create $bterm]
  odb::dbBox_create $pin $layer {*}$box
  $pin setPlacementStatus FIRM
  puts "taps: $net on $layer_name at the $edge edge, [format %.1f [expr {[lindex $box [expr {$edge in {south north} ? 0 : 1}]] / double([[block] getDbUnitsPerMicron])}]] um"
}

set width [expr {([$core xMax] - [$core xMin]) / double($um)}]
set height [expr {([$core yMax] - [$core yMin]) / double($um)}]
set strip_height [expr {($boundary - [$core yMin]) / double($um)}]

add_tap VDD TopMetal1 south [expr {0.30 * $width}]
add_tap VDD TopMetal1 south [expr {0.70 * $width}]
add_tap VDD Metal5 east [expr {0.30 * $strip_height}]
add_tap VDD Metal5 east [expr {0.70 * $strip_height}]
foreach share {0.125 0.375 0.625 0.875} {
  add_tap VDDT TopMetal1 north [expr {$share * $width}]
}
add_tap VSS TopMetal1 south [expr {0.40 * $width}]
add_tap VSS TopMetal1 south [expr {0.80 * $width}]
add_tap VSS TopMetal1 north [expr {0.25 * $width}]
add_tap VSS TopMetal1 north [expr {0.75 * $width}]
add_tap VSS Metal5 east [expr {0.50 * $strip_height}]
add_tap VSS Metal5 west [expr {0.50 * $height}]

# rail ends under a strap
# A row that ends part way under a strap gets a via stack narrower than the strap, whose single top cut
# breaks the minimum cut rule. Such stacks and their fill are removed, since the rail is fed at its
# other straps.
set narrow {}
foreach net {VDD VDDT VSS} {
  foreach swire [[[block] findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] || [$box getBlockVia] eq "NULL"} continue
      if {[regexp {^via5_6_\d+_\d+_1_1_} [[$box getBlockVia] getName]]} {
        dict set narrow [list $net [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]] 1
      }
    }
  }
}
set removed 0
foreach net {VDD VDDT VSS} {
  foreach swire [[[block] findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getWireShapeType] ne "DRCFILL"} continue
      if {[dict exists $narrow [list $net [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]]} {
        odb::dbSBox_destroy $box
        incr removed
      }
    }
  }
}
puts "grid: [dict size $narrow] via stacks narrower than their strap removed ($removed shapes)"

# connectivity
# Every net must reach every memory supply pin from its taps; a part cut off stops the stage.
file mkdir $build/pdn
set cut_off 0
foreach net {VDD VDDT VSS} {
  if {[catch {check_power_grid -net $net -floorplanning -error_file $build/pdn/$net.rpt} message]} {
    puts "grid: $net FAILS the connectivity check: $message"
    incr cut_off
  } else {
    puts "grid: $net connected"
  }
}
if {$cut_off} { error "grid: $cut_off supply nets not connected" }

save_stage pdn
