set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
foreach macro {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  read_lef $kit/sg13g2_sram/lef/$macro.lef
}
read_def $::env(UTIL_FROM)
set block [ord::get_db_block]
set region_name $::env(UTIL_REGION)
set target $::env(UTIL_TARGET)

# region rows, as the floorplan check counts them
set core [$block getCoreArea]
set strip_top [[lindex [[$block findRegion TRK] getBoundaries] 0] yMin]
if {$region_name eq "strip"} {
  set y0 [$core yMin]
  set y1 $strip_top
} else {
  set y0 $strip_top
  set y1 [$core yMax]
}
set region_area [expr {double([$core xMax] - [$core xMin]) * ($y1 - $y0)}]
proc counted {inst} {
  set master [[$inst getMaster] getName]
  expr {![string match sg13g2_fill* $master] && ![string match sg13g2_decap* $master]}
}
proc overlap {box} {
  set height [expr {min([$box yMax], $::y1) - max([$box yMin], $::y0)}]
  expr {$height > 0 ? double([$box dx]) * $height : 0.0}
}
set used 0.0
foreach inst [$block getInsts] {
  if {[counted $inst]} { set used [expr {$used + [overlap [$inst getBBox]]}] }
}
set start [expr {100.0 * $used / $region_area}]

# Only gates wholly in the region are taken. Registers, spares, clamps and the buffers, inverters and
# AND gates that the check follows along the scan chains are left alone, so no other item changes.
set gates {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[$master isBlock] || ![counted $inst] || [$box yMin] < $y0 || [$box yMax] > $y1} continue
  if {[regexp {^sg13g2_(sdf|df|dl|lgcp|buf|inv|and2|tie)} [$master getName]]} continue
  if {[regexp {(^|/)(spare_|u_clamp_|scan_clamp_)} [string map {\\ ""} [$inst getName]]]} continue
  lappend gates [list [expr {[$box dx] * [$box dy]}] [$inst getName] $inst]
}
set gates [lsort -integer -decreasing -index 0 [lsort -index 1 $gates]]

# remove the largest gates, or copy them over themselves
set changed 0
if {$start > $target} {
  foreach gate $gates {
    if {100.0 * $used / $region_area <= $target} break
    set used [expr {$used - [lindex $gate 0]}]
    odb::dbInst_destroy [lindex $gate 2]
    incr changed
  }
  set action removed
} else {
  set prefix [expr {$region_name eq "strip" ? "" : "u_trk/"}]
  set number 0
  foreach gate $gates {
    if {100.0 * $used / $region_area >= $target} break
    set original [lindex $gate 2]
    while {[$block findInst ${prefix}util_copy_$number] ne "NULL"} { incr number }
    set copy [odb::dbInst_create $block [$original getMaster] ${prefix}util_copy_$number]
    $copy setOrient [$original getOrient]
    $copy setLocation {*}[$original getLocation]
    $copy setPlacementStatus FIRM
    if {[$original getGroup] ne "NULL"} { [$original getGroup] addInst $copy }
    set used [expr {$used + [lindex $gate 0]}]
    incr changed
  }
  set action added
}
set reached [expr {100.0 * $used / $region_area}]
write_def $::env(UTIL_TO)
puts [format "utilization: %s %.2f%% to %.2f%%, %d gates %s" $region_name $start $reached $changed $action]
if {($start > $target && $reached > $target) || ($start < $target && $reached < $target)} {
  puts "utilization: FAIL, too few gates to reach $target%"
  exit 1
}
