source flow/setup.tcl
load_stage floorplan

# domains
# The grid's tracking domain is a copy of the placement fence, 0.7 um taller at both ends, because a
# domain that ends exactly on a row edge leaves the rail on that edge without vias.
set fence [lindex [[[block] findRegion $trk_region] getBoundaries] 0]
set grid_region [odb::dbRegion_create [block] ${trk_region}_GRID]
set extra [expr {round(0.7 * [[block] getDbUnitsPerMicron])}]
odb::dbBox_create $grid_region [$fence xMin] [expr {[$fence yMin] - $extra}] [$fence xMax] [expr {[$fence yMax] + $extra}]
set_voltage_domain -name CORE -power VDD -ground VSS
set_voltage_domain -name TRK -region ${trk_region}_GRID -power VDDT -ground VSS

# The rails are joined to the TopMetal1 straps by via stacks. Metal5 straps over the rows, parallel to
# the rails, left the rails between them without a path to TopMetal1 (PDN-0179), so in the rows the
# horizontal layer of the grid is the rails and Metal5 carries supply only over the memories. Both
# domains use the same TopMetal1 pitch and offset with VSS first, so their VSS straps line up across
# the domain boundary. The power straps sit at different distances from VSS in the two grids, so VDD
# and VDDT never meet there.
set strap_pitch 75.6
set strap_offset 20.0
set strap_width 4.0
foreach {grid domain power power_spacing} {core_grid CORE VDD 12.0 trk_grid TRK VDDT 32.0} {
  define_pdn_grid -name $grid -voltage_domains $domain
  add_pdn_stripe -grid $grid -layer Metal1 -width 0.44 -followpins
  add_pdn_stripe -grid $grid -layer TopMetal1 -width $strap_width -pitch $strap_pitch \
    -offset $strap_offset -spacing $power_spacing -nets [list VSS $power] -extend_to_boundary
  add_pdn_connect -grid $grid -layers {Metal1 TopMetal1}
}

# memories
# The memories' supplies are Metal4 bars that run north to south. Metal5 straps cross them at a pitch
# under the height of the shortest bar (VDD!, 39 um on the single-port memory).
proc sram_patterns {in_domain} {
  set patterns {}
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] ni $::macros || [in_trk $inst] != $in_domain} continue
    lappend patterns "^[regsub -all {[][\\.*+?(){}^$|/]} [$inst getName] {\\&}]\$"
  }
  return $patterns
}
define_pdn_grid -macro -name aon_sram_grid -instances [sram_patterns 0] -voltage_domains CORE
add_pdn_stripe -grid aon_sram_grid -layer Metal5 -width 2.0 -pitch 18.0 -offset 4.0 -spacing 2.0
add_pdn_connect -grid aon_sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid aon_sram_grid -layers {Metal5 TopMetal1}
pdngen -dont_add_pins

# The grid builder gave no shapes to memory grids in a region's domain (PDN-0232), so the tracking
# memories get theirs in a second pass, in which VDDT is the core supply and the straps built so far
# are an existing grid that the memory straps join.
pdngen -reset
set_voltage_domain -name CORE -power VDDT -ground VSS
define_pdn_grid -name existing -existing
define_pdn_grid -macro -name trk_sram_grid -instances [sram_patterns 1]
add_pdn_stripe -grid trk_sram_grid -layer Metal5 -width 2.0 -pitch 18.0 -offset 4.0 -spacing 2.0
add_pdn_connect -grid trk_sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid trk_sram_grid -layers {Metal5 TopMetal1}
pdngen -dont_add_pins

# VSS across the domain boundary
# The grid builder stops each domain's straps short of the other domain, so the VSS straps of the
# strip are extended over the boundary onto those of the tracking region.
set boundary [[lindex [[[block] findRegion $trk_region] getBoundaries] 0] yMin]
set reach [expr {round(20.0 * [[block] getDbUnitsPerMicron])}]
set vss [[block] findNet VSS]
set bridge [odb::dbSWire_create $vss ROUTED]
set top_layer [[ord::get_db_tech] findLayer TopMetal1]
set bridges 0
foreach swire [$vss getSWires] {
  foreach box [$swire getWires] {
    if {[$box isVia] || [$box getTechLayer] ne $top_layer} continue
    if {[$box yMax] < $boundary && [$box yMax] > $boundary - $reach} {
      odb::dbSBox_create $bridge $top_layer [$box xMin] [$box yMax] [$box xMax] [expr {$boundary + $reach}] STRIPE
      incr bridges
    }
  }
}
puts "grid: $bridges VSS straps joined across the domain boundary"

# supply pins
# A tap that finds no strap is reported and left out, and the floorplan check fails on the count.
# Each tap is a block pin on the end of one strap at the die edge, on the strap nearest the wanted
# place, given from the core's south-west corner. TopMetal1 straps end on the north and south edges and
# Metal5 straps on the east and west.
proc add_tap {net layer_name edge target} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set die [[block] getDieArea]
  set core [[block] getCoreArea]
  set origin [expr {$edge in {south north} ? [$core xMin] : [$core yMin]}]
  set best ""
  set best_gap ""
  foreach swire [[[block] findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne $layer || [$box isVia]} continue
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
proc dbu {value} { expr {round($value * [[block] getDbUnitsPerMicron])} }

set core [[block] getCoreArea]
set width [expr {([$core xMax] - [$core xMin]) / double([[block] getDbUnitsPerMicron])}]
set height [expr {([$core yMax] - [$core yMin]) / double([[block] getDbUnitsPerMicron])}]
set strip_top [expr {[[lindex [[[block] findRegion $trk_region] getBoundaries] 0] yMin] / double([[block] getDbUnitsPerMicron])}]

add_tap VDD TopMetal1 south [expr {0.30 * $width}]
add_tap VDD TopMetal1 south [expr {0.70 * $width}]
foreach share {0.125 0.375 0.625 0.875} {
  add_tap VDDT TopMetal1 north [expr {$share * $width}]
}
add_tap VSS TopMetal1 south [expr {0.40 * $width}]
add_tap VSS TopMetal1 south [expr {0.80 * $width}]
add_tap VSS TopMetal1 north [expr {0.25 * $width}]
add_tap VSS TopMetal1 north [expr {0.75 * $width}]

# connectivity
# A cut-off part is reported here and does not stop the stage, so that placement can go on; sign-off
# judges the grid.
foreach net {VDD VDDT VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    puts "grid: $net FAILS the connectivity check: $message"
  } else {
    puts "grid: $net connected"
  }
}

save_stage pdn
