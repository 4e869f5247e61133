# spare cells
# Spare groups stand on a grid of about 200 um in each region, so that a later logic change needs new
# metal layers only. Every row point is brought within 145 um of a group's middle, 5 um inside the
# reach that the floorplan check asks for, because the legalizer still moves the cells. The gates'
# inputs are held by the group's own tie cells, at most 7 pins a tie against the Liberty fanout limit
# of 8, and their outputs are left open. The clock stage connects the flop's clock.
set spare_pitch 200.0
set spare_reach 145.0
set spare_roles {
  inv_a sg13g2_inv_1 inv_b sg13g2_inv_1 nand_a sg13g2_nand2_1 nand_b sg13g2_nand2_1
  nor_a sg13g2_nor2_1 nor_b sg13g2_nor2_1 aoi sg13g2_a21oi_1 mux sg13g2_mux2_1 buf sg13g2_buf_1
  flop sg13g2_sdfrbp_1 low_a sg13g2_tielo low_b sg13g2_tielo high sg13g2_tiehi
}
set spare_ties {
  low_a L_LO {inv_a A inv_b A nor_a A nor_a B nor_b A nor_b B}
  low_b L_LO {aoi A1 aoi A2 aoi B1 mux A0 mux A1 mux S buf A}
  high L_HI {nand_a A nand_a B nand_b A nand_b B flop RESET_B}
}

set um [expr {double([[block] getDbUnitsPerMicron])}]
set spare_width 0
set spare_height [[[ord::get_db] findMaster sg13g2_inv_1] getHeight]
foreach {role master} $spare_roles {
  incr spare_width [[[ord::get_db] findMaster $master] getWidth]
}

# regions: name, group, y range
set core [[block] getCoreArea]
set trk_fence [lindex [[[block] findRegion $trk_region] getBoundaries] 0]
set frame_fence [lindex [[[block] findRegion $frame_region] getBoundaries] 0]
set spare_regions [list \
  strip NULL [$core yMin] [$trk_fence yMin] \
  $trk_region [[block] findGroup $trk_region] [$trk_fence yMin] [$trk_fence yMax] \
  $frame_region [[block] findGroup $frame_region] [$frame_fence yMin] [$frame_fence yMax]]

# row pieces free of placement blockages, by region
set blocked [lmap blockage [[block] getBlockages] { $blockage getBBox }]
set region_rows {}
foreach row [[block] getRows] {
  set box [$row getBBox]
  foreach {name group y0 y1} $spare_regions {
    if {[$box yMin] >= $y0 && [$box yMax] <= $y1} { dict lappend region_rows $name $row }
  }
}

# the free place for a group in its region's rows nearest to a point, as x, y, orientation, distance
# A place that a blockage covers moves along its row to either side of the blockage.
proc blockers {x0 y0 x1 y1} {
  lmap box $::blocked { expr {$x0 < [$box xMax] && $x1 > [$box xMin] && $y0 < [$box yMax] && $y1 > [$box yMin] ? $box : [continue]} }
}
proc spare_site {name x y} {
  set best ""
  set site [[[lindex [dict get $::region_rows $name] 0] getSite] getWidth]
  foreach row [dict get $::region_rows $name] {
    set box [$row getBBox]
    if {[$box xMax] - [$box xMin] < $::spare_width} continue
    set wanted [expr {$x - $::spare_width / 2}]
    set lefts [list $wanted]
    foreach blocker [blockers [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
      lappend lefts [expr {[$blocker xMin] - $::spare_width}] [$blocker xMax]
    }
    foreach wanted $lefts {
      set wanted [expr {max([$box xMin], min([$box xMax] - $::spare_width, $wanted))}]
      set down [expr {[$box xMin] + ($wanted - [$box xMin]) / $site * $site}]
      foreach left [list $down [expr {$down + $site}]] {
        if {$left + $::spare_width > [$box xMax]} continue
        if {[llength [blockers $left [$box yMin] [expr {$left + $::spare_width}] [$box yMax]]]} continue
        set distance [expr {hypot($left + $::spare_width / 2 - $x, ([$box yMin] + [$box yMax]) / 2 - $y)}]
        if {$best eq "" || $distance < [lindex $best 3]} {
          set best [list $left [$box yMin] [$row getOrient] $distance]
        }
      }
    }
  }
  return $best
}

# Tracking spares are named under u_trk/, like every other cell of the domain, so that the checks that
# find the domain by name count them in it.
proc add_spare {name group row column x y orient} {
  set prefix spare_${row}_$column
  if {$group ne "NULL"} { set prefix [string map {/ \\/} $::trk_prefix]$prefix }
  set suffix ""
  while {[[block] findInst ${prefix}${suffix}_flop] ne "NULL"} { set suffix [format %c [expr {[scan [expr {$suffix eq "" ? "a" : $suffix}] %c] + 1}]] }
  set prefix $prefix$suffix
  set cells {}
  foreach {role master} $::spare_roles {
    set inst [odb::dbInst_create [block] [[ord::get_db] findMaster $master] ${prefix}_$role]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr x [[$inst getMaster] getWidth]
    if {$group eq "NULL"} {
      odb::dbIntProperty_create $inst always_on 1
    } else {
      $group addInst $inst
    }
    dict set cells $role $inst
  }
  # A net may not share its name with the tie cell that drives it, since the netlist readers of
  # sign-off refuse a cell and a wire of one name.
  foreach {tie pin loads} $::spare_ties {
    set net [odb::dbNet_create [block] ${prefix}_${tie}_net]
    [[dict get $cells $tie] findITerm $pin] connect $net
    foreach {role input} $loads { [[dict get $cells $role] findITerm $input] connect $net }
    $net setDoNotTouch 1
  }

  # The flop holds its own state, with its data and scan inputs on its output, so it stays off the
  # scan chains and has no unclocked or unconstrained pin once its clock is connected.
  set flop [dict get $cells flop]
  set net [odb::dbNet_create [block] ${prefix}_state]
  foreach pin {Q D SCD SCE} { [$flop findITerm $pin] connect $net }
  $net setDoNotTouch 1
  return $prefix
}

# grid
set spare_groups {}
set row_base 0
foreach {name group y0 y1} $spare_regions {
  set rows [expr {max(1, round(($y1 - $y0) / $um / $spare_pitch))}]
  set columns [expr {max(1, round(([$core xMax] - [$core xMin]) / $um / $spare_pitch))}]
  set pitch_y [expr {double($y1 - $y0) / $rows}]
  set pitch_x [expr {double([$core xMax] - [$core xMin]) / $columns}]
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {round([$core xMin] + ($column + 0.5) * $pitch_x)}]
      set y [expr {round($y0 + ($row + 0.5) * $pitch_y)}]
      set site [spare_site $name $x $y]
      if {$site eq "" || [lindex $site 3] > $spare_pitch / 2 * $um} continue
      lassign $site left bottom orient
      add_spare $name $group [expr {$row_base + $row}] $column $left $bottom $orient
      dict lappend spare_groups $name [list [expr {$left + $spare_width / 2}] [expr {$bottom + $spare_height / 2}]]
    }
  }
  dict set grid $name [list $row_base $rows $columns $pitch_x $pitch_y $y0]
  incr row_base $rows
}

# reach
# Rows that the grid leaves further than the reach, beside the memories or the blockages, get a group
# of their own at the first such point, named after the grid cell that holds it.
set step [expr {round(20.0 * $um)}]
set added 0
set unreached 0
foreach {name group y0 y1} $spare_regions {
  lassign [dict get $grid $name] row_base rows columns pitch_x pitch_y
  foreach row [dict get $region_rows $name] {
    set box [$row getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    for {set x [$box xMin]} {$x <= [$box xMax]} {incr x $step} {
      if {[llength [blockers $x [$box yMin] [expr {$x + 1}] [$box yMax]]]} continue
      set nearest [tcl::mathfunc::min {*}[lmap anchor [dict get $spare_groups $name] { expr {hypot([lindex $anchor 0] - $x, [lindex $anchor 1] - $y)} }]]
      if {$nearest <= $spare_reach * $um} continue
      set site [spare_site $name $x $y]
      if {$site eq "" || [lindex $site 3] > $spare_reach * $um} {
        incr unreached
        continue
      }
      lassign $site left bottom orient
      set grid_row [expr {$row_base + min($rows - 1, int(($y - $y0) / $pitch_y))}]
      set grid_column [expr {min($columns - 1, int(($x - [$core xMin]) / $pitch_x))}]
      add_spare $name $group $grid_row $grid_column $left $bottom $orient
      dict lappend spare_groups $name [list [expr {$left + $spare_width / 2}] [expr {$bottom + $spare_height / 2}]]
      incr added
    }
  }
}

dict for {name anchors} $spare_groups {
  puts [format "spares: %d groups in %s" [llength $anchors] $name]
}
puts [format "spares: %d groups added for reach, %d row points out of reach, %.4f mm2 in all" $added $unreached \
  [expr {[tcl::mathop::+ {*}[lmap {name anchors} $spare_groups { llength $anchors }]] * $spare_width * $spare_height / $um / $um / 1e6}]]
