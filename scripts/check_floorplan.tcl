set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macros {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
set def [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : ""}]
if {$def eq "" || ![file exists $def]} {
  puts "check: FAIL, no layout to check ('$def')"
  exit 1
}

# the flow platform's technology and cell views, which sign-off reads too
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
foreach macro $macros {
  read_lef $kit/sg13g2_sram/lef/$macro.lef
}
read_def $def

set block [ord::get_db_block]
set um [expr {double([$block getDbUnitsPerMicron])}]
set failures 0
proc result {ok what} {
  if {$ok} {
    puts "check: pass  $what"
  } else {
    puts "check: FAIL  $what"
    incr ::failures
  }
}
proc um {value} { format %.1f [expr {$value / $::um}] }
proc plain {object} { string map {\\ ""} [$object getName] }

set core [$block getCoreArea]
set die [$block getDieArea]
set region [$block findRegion TRK]
set frame_region [$block findRegion TRK_FRAME]
result [expr {$region ne "NULL" && $frame_region ne "NULL"}] "the tracking regions TRK and TRK_FRAME exist"
if {$region eq "NULL" || $frame_region eq "NULL"} { exit 1 }
set fence [lindex [$region getBoundaries] 0]
set frame_fence [lindex [$frame_region getBoundaries] 0]
set strip_top [$fence yMin]

# regions
result [expr {[$fence xMin] == [$core xMin] && [$fence xMax] == [$core xMax] && [$fence yMax] == [$frame_fence yMin]
  && [$frame_fence xMin] == [$core xMin] && [$frame_fence xMax] == [$core xMax] && [$frame_fence yMax] == [$core yMax]}] \
  "TRK and TRK_FRAME above it span the core north of the strip"
# The strip keeps 82 rows on every outline, the even count that it took at 62% (runs/outline.rst).
set strip_rows 82
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set strip_height [expr {$strip_top - [$core yMin]}]
result [expr {$strip_height == $strip_rows * $row_height}] [format "the always-on strip is %.2f um tall, exactly %d rows (%.2f um)" \
  [expr {$strip_height / $um}] $strip_rows [expr {$strip_rows * $row_height / $um}]]
set misplaced 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set trk [string match u_trk/* [plain $inst]]
  set group [$inst getGroup]
  if {$trk && ($group eq "NULL" || [$group getName] ni {TRK TRK_FRAME})} { incr misplaced }
  set y [[$inst getBBox] yMin]
  if {[$inst isPlaced] && !$trk && $group eq "NULL" && $y >= $strip_top} { incr misplaced }
}
result [expr {$misplaced == 0}] "every u_trk/ cell is in TRK or TRK_FRAME and every other netlist cell in the strip ($misplaced off)"

# utilization by region
proc overlap {box x0 y0 x1 y1} {
  set w [expr {min([$box xMax], $x1) - max([$box xMin], $x0)}]
  set h [expr {min([$box yMax], $y1) - max([$box yMin], $y0)}]
  expr {$w > 0 && $h > 0 ? double($w) * $h : 0.0}
}
# Each region must end within its band, both ends held, below the 62% that the outline is sized for.
# The strip's band reaches lower, since its row count is fixed.
set bands {strip {61.0 62.0} {tracking region} {61.5 62.0}}
foreach {name y0 y1} [list strip [$core yMin] $strip_top {tracking region} $strip_top [$core yMax]] {
  set x0 [$core xMin]
  set x1 [$core xMax]
  set cells 0.0
  set memories 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match sg13g2_fill* [$master getName]] || [string match sg13g2_decap* [$master getName]]} continue
    set area [overlap [$inst getBBox] $x0 $y0 $x1 $y1]
    if {[$master isBlock]} { set memories [expr {$memories + $area}] } else { set cells [expr {$cells + $area}] }
  }
  set region [expr {double($x1 - $x0) * ($y1 - $y0)}]
  set share [expr {100.0 * ($cells + $memories) / $region}]
  lassign [dict get $bands $name] low high
  set place [expr {$share < $low ? "under" : $share > $high ? "over" : "within"}]
  result [expr {$place eq "within"}] [format "utilization of the %s %.2f%%, %s its band of %.1f%% to %.1f%%, counting memories (%.3f mm2 cells and %.3f mm2 memories over %.3f mm2)" \
    $name $share $place $low $high [expr {$cells / $::um / $::um / 1e6}] [expr {$memories / $::um / $::um / 1e6}] [expr {$region / $::um / $::um / 1e6}]]
  puts [format "check: info  cell density of the %s outside memories %.1f%%" $name [expr {100.0 * $cells / ($region - $memories)}]]
}

# memories: keep-outs, east flush and pins towards logic
set memory_rows {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $macros} continue
  set box [$inst getBBox]
  set pin_edge [expr {[$inst getOrient] eq "MX" ? [$box yMax] : [$box yMin]}]
  dict lappend memory_rows ${pin_edge}_[$inst getOrient] $inst
}
set halo [expr {round(6.0 * $um)}]
set count 0
foreach {key row} $memory_rows {
  incr count [llength $row]
}
result [expr {$count == 23}] "23 memories placed ($count)"
foreach {key row} $memory_rows {
  set orient [lindex [split $key _] 1]
  set east [tcl::mathfunc::max {*}[lmap inst $row { [$inst getBBox] xMax }]]
  result [expr {$east == [$core xMax]}] "memory row with pins at y [um [lindex [split $key _] 0]] is flush with the east core edge"
  result [expr {$orient in {R0 MX}}] "memory row with pins at y [um [lindex [split $key _] 0]] has orientation $orient (R0 or MX)"
  foreach inst $row {
    set box [$inst getBBox]
    if {$orient eq "R0"} {
      set pin_edge [$box yMin]
      set face [list [$box xMin] [expr {$pin_edge - 4 * $halo}] [$box xMax] $pin_edge]
    } else {
      set pin_edge [$box yMax]
      set face [list [$box xMin] $pin_edge [$box xMax] [expr {$pin_edge + 4 * $halo}]]
    }
    set faces_logic [expr {$pin_edge != [$core yMin] && $pin_edge != [$core yMax]}]
    foreach other [$block getInsts] {
      if {$other eq $inst || ![[$other getMaster] isBlock]} continue
      if {[overlap [$other getBBox] {*}$face] > 0} { set faces_logic 0 }
    }
    result $faces_logic "[plain $inst] faces its pins ($orient) to rows of logic"
    set rows_inside 0
    foreach row [$block getRows] {
      if {[overlap [$row getBBox] [expr {[$box xMin] - $halo + 1}] [expr {[$box yMin] - $halo + 1}] [expr {[$box xMax] + $halo - 1}] [expr {[$box yMax] + $halo - 1}]] > 0} {
        incr rows_inside
      }
    }
    set intruders 0
    foreach other [$block getInsts] {
      if {[[$other getMaster] isBlock] || ![$other isPlaced]} continue
      if {[overlap [$other getBBox] [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]] > 0} {
        incr intruders
      }
    }
    result [expr {$rows_inside == 0 && $intruders == 0}] "[plain $inst] has a 6 um keep-out without rows ($rows_inside) or cells ($intruders)"
  }
}

# signal pins: sides and order
proc bus {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} { lappend bits "$name\[$bit\]" }
  return $bits
}
proc pin_box {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} { return "" }
  [lindex [$bterm getBPins] 0] getBBox
}
set south [concat \
  rpt_valid rpt_ready [bus rpt_data 64] rpt_last \
  cmd_valid cmd_ready [bus cmd_data 32] cmd_last \
  clk_core rst_core_n rst_afe_n clk_afe \
  afe_valid afe_ready [bus afe_data 64] afe_sof afe_eof]
set on_edge 0
set in_order 0
set previous ""
foreach name $south {
  set box [pin_box $name]
  if {$box eq "" || [$box yMin] != [$die yMin]} { incr on_edge; continue }
  if {$previous ne "" && [$box xMin] <= $previous} { incr in_order }
  set previous [$box xMin]
}
result [expr {$on_edge == 0}] "[llength $south] stream, clock and reset pins on the south edge ($on_edge off)"
result [expr {$in_order == 0}] "south pins in the order rpt, cmd, clocks and resets, afe, bit 0 westmost ($in_order out of order)"
foreach {side names} [list west {pm_sleep_req pm_sleep_ack pm_wake pm_idle} east [concat scan_en scan_mode [bus scan_in 16] [bus scan_out 16]]] {
  set off 0
  foreach name $names {
    set box [pin_box $name]
    set edge [expr {$side eq "west" ? [$die xMin] : [$die xMax]}]
    set x [expr {$side eq "west" ? [$box xMin] : [$box xMax]}]
    if {$box eq "" || $x != $edge || [$box yMax] > $strip_top} { incr off }
  }
  result [expr {$off == 0}] "[llength $names] pins on the $side edge within the strip ($off off)"
}

# supply taps
proc taps {net} {
  set sides {}
  set bterm [$::block findBTerm $net]
  if {$bterm eq "NULL"} { return $sides }
  foreach pin [$bterm getBPins] {
    set box [$pin getBBox]
    if {[$box yMin] == [[$::block getDieArea] yMin]} { dict incr sides south }
    if {[$box yMax] == [[$::block getDieArea] yMax]} { dict incr sides north }
    if {[$box xMax] == [[$::block getDieArea] xMax]} { dict incr sides east }
    if {[$box xMin] == [[$::block getDieArea] xMin]} { dict incr sides west }
  }
  return $sides
}
foreach {net wanted} {VDD {south 2 east 2} VDDT {north 4} VSS {south 2 north 2 east 1 west 1}} {
  set found [taps $net]
  set ok 1
  foreach {side number} $wanted {
    if {![dict exists $found $side] || [dict get $found $side] != $number} { set ok 0 }
  }
  result $ok "$net taps $wanted (found: $found)"
}

set east_vdd_off 0
foreach pin [[$block findBTerm VDD] getBPins] {
  set box [$pin getBBox]
  if {[$box xMax] == [$die xMax] && [$box yMax] > $strip_top} { incr east_vdd_off }
}
result [expr {$east_vdd_off == 0}] "VDD east taps within the strip ($east_vdd_off above it)"

# supply grid
# every shape of each net, the memories' supply pins and the cells' rails included, joined to its taps
foreach net {VDD VDDT VSS} {
  set joined [expr {![catch {check_power_grid -net $net} message]}]
  result $joined "$net grid connected[expr {$joined ? "" : " ($message)"}]"
}

# isolation clamps
set clamps 0
set clamps_off 0
foreach inst [$block getInsts] {
  if {![regexp {^(u_clamp_|scan_clamp_)} [plain $inst]]} continue
  incr clamps
  if {[$inst getGroup] ne "NULL" || [[$inst getBBox] yMax] > $strip_top} { incr clamps_off }
}
result [expr {$clamps > 0 && $clamps_off == 0}] "$clamps isolation clamps in the strip ($clamps_off in the tracking region)"

# spare cells
# Every spare group lies in one region, on that region's supply, locked, and complete. Each logic row
# point, every 20 um along the rows that no blockage covers, must lie within 150 um of a spare cell of
# its own region.
set spare_reach [expr {150.0 * $um}]
set spare_roles {inv_a sg13g2_inv_1 inv_b sg13g2_inv_1 nand_a sg13g2_nand2_1 nand_b sg13g2_nand2_1
  nor_a sg13g2_nor2_1 nor_b sg13g2_nor2_1 aoi sg13g2_a21oi_1 mux sg13g2_mux2_1 buf sg13g2_buf_1
  flop sg13g2_sdfrbp_1 low_a sg13g2_tielo low_b sg13g2_tielo high sg13g2_tiehi}
proc region_at {box} {
  set middle [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$middle < $::strip_top} { return strip }
  expr {$middle < [$::frame_fence yMin] ? "TRK" : "TRK_FRAME"}
}
set spare_groups {}
set spare_area 0.0
foreach inst [$block getInsts] {
  if {![regexp {^((?:u_trk/)?spare_\d+_\d+[a-z]?)_([a-z_]+)$} [plain $inst] -> prefix role]} continue
  dict lappend spare_groups $prefix $role $inst
  set box [$inst getBBox]
  set spare_area [expr {$spare_area + double([$box dx]) * [$box dy]}]
}
set incomplete 0
set wrong_region 0
set wrong_supply 0
set loose 0
set boxes {}
dict for {prefix members} $spare_groups {
  if {[lsort [dict keys $members]] ne [lsort [dict keys $spare_roles]]} { incr incomplete }
  foreach {role inst} $members {
    if {[dict exists $spare_roles $role] && [[$inst getMaster] getName] ne [dict get $spare_roles $role]} { incr incomplete }
    set region [region_at [$inst getBBox]]
    set group [$inst getGroup]
    set group [expr {$group eq "NULL" ? "strip" : [$group getName]}]
    if {$group ne $region || ![$inst isPlaced]} {
      incr wrong_region
      puts "check: info  spare [plain $inst] in $group lies in $region"
    }
    set supply [expr {$region eq "strip" ? "VDD" : "VDDT"}]
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ne "POWER"} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getName] ne $supply} {
        incr wrong_supply
        puts "check: info  spare [plain $inst] in $region not on $supply"
      }
    }
    if {![$inst isFixed]} { incr loose }
    dict lappend boxes $region [$inst getBBox]
  }
}
set spare_count [dict size $spare_groups]
set counts [lmap region {strip TRK TRK_FRAME} { expr {[dict exists $boxes $region] ? [llength [dict get $boxes $region]] / [dict size $spare_roles] : 0} }]
result [expr {$spare_count > 0 && $incomplete == 0}] "$spare_count spare groups of [dict size $spare_roles] cells each, [join $counts " / "] in the strip / TRK / TRK_FRAME ($incomplete cells missing or of another cell)"
result [expr {$spare_count > 0 && $wrong_region == 0}] "every spare cell in the group of the region that holds it ($wrong_region not)"
result [expr {$spare_count > 0 && $wrong_supply == 0}] "every spare cell on its region's supply, VDD in the strip and VDDT above ($wrong_supply pins not)"
result [expr {$spare_count > 0 && $loose == 0}] "every spare cell fixed in place ($loose not)"
puts [format "check: info  spare cells %.4f mm2" [expr {$spare_area / $um / $um / 1e6}]]

# distance from a point to a box, zero inside it
proc box_distance {box x y} {
  set dx [expr {max([$box xMin] - $x, 0, $x - [$box xMax])}]
  set dy [expr {max([$box yMin] - $y, 0, $y - [$box yMax])}]
  expr {hypot($dx, $dy)}
}
set blockages [lmap blockage [$block getBlockages] { $blockage getBBox }]
set step [expr {round(20.0 * $um)}]
set points 0
set far 0
set worst 0.0
set worst_at ""
foreach row [$block getRows] {
  set box [$row getBBox]
  set region [region_at $box]
  set cells [expr {[dict exists $boxes $region] ? [dict get $boxes $region] : {}}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  for {set x [$box xMin]} {$x <= [$box xMax]} {incr x $step} {
    set covered 0
    foreach blockage $blockages {
      if {$x >= [$blockage xMin] && $x < [$blockage xMax] && $y >= [$blockage yMin] && $y < [$blockage yMax]} { set covered 1 }
    }
    if {$covered} continue
    incr points
    set nearest Inf
    foreach cell $cells {
      set nearest [expr {min($nearest, [box_distance $cell $x $y])}]
      if {$nearest <= $spare_reach} break
    }
    if {$nearest > $worst} {
      set worst $nearest
      set worst_at "$region ([um $x], [um $y])"
    }
    if {$nearest > $spare_reach} { incr far }
  }
}
result [expr {$points > 0 && $far == 0}] [format "every logic row within 150 um of a spare cell of its region (%d of %d row points not, farthest %s um at %s)" \
  $far $points [expr {$worst eq "Inf" ? "Inf" : [um $worst]}] $worst_at]

# layers
set high 0
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getName] ni {Metal1 Metal2 Metal3 Metal4 Metal5}} { incr high }
    }
  }
}
result [expr {$high == 0}] "signal pins on Metal1 to Metal5 ($high above)"
# read from the DEF's regular nets, since the database gives a wire no list of shapes
set channel [open $def]
set text [read $channel]
close $channel
set nets_start [string first "\nNETS " $text]
set nets_end [string first "\nEND NETS" $text]
set wires_high 0
if {$nets_start >= 0 && $nets_end > $nets_start} {
  set wires_high [regexp -all -- {(?:ROUTED|FIXED|COVER|NEW) TopMetal} [string range $text $nets_start $nets_end]]
}
unset text
result [expr {$wires_high == 0}] "signal wires on Metal1 to Metal5 ($wires_high above)"
set settings 0
foreach script [glob flow/*.tcl] {
  set text [read [set channel [open $script]]]
  close $channel
  foreach {line layers} [regexp -all -inline -- {set_routing_layers[^\n]*-signal\s+(\S+)} $text] {
    if {![regexp {^Metal[1-5]-Metal[1-5]$} $layers]} { incr settings }
  }
}
result [expr {$settings == 0}] "routing settings in flow/ keep signals on Metal1 to Metal5 ($settings not)"

# scan chains
# the next flop of a chain, past the buffers and inverter pairs that repair may have put in
proc load_flop {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} { return [$iterm getInst] }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} continue
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        set found [load_flop [$output getNet]]
        if {$found ne ""} { return $found }
      }
    }
  }
  return ""
}
# the port that a chain's last flop drives, through buffers, inverters and its clamp; repair has put up
# to ten cells there
proc end_port {net {depth 0}} {
  foreach bterm [$net getBTerms] { return [$bterm getName] }
  if {$depth > 16} { return "" }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![regexp {^sg13g2_(buf|inv|dlygate|and2)} [[$inst getMaster] getName]]} continue
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        set found [end_port [$output getNet] [expr {$depth + 1}]]
        if {$found ne ""} { return $found }
      }
    }
  }
  return ""
}
proc domain {inst} { expr {[string match u_trk/* [plain $inst]] ? "tracking" : "always-on"} }
set chained 0
set spares_chained 0
set crossing 0
set misrouted 0
set lengths {}
for {set chain 0} {$chain < 16} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  set flop [expr {$bterm eq "NULL" || [$bterm getNet] eq "NULL" ? "" : [load_flop [$bterm getNet]]}]
  set domains {}
  set length 0
  set tail ""
  while {$flop ne "" && $length < 100000} {
    if {[regexp {^(u_trk/)?spare_} [plain $flop]]} { incr spares_chained }
    dict incr domains [domain $flop]
    incr length
    set tail $flop
    set net [[$flop findITerm Q] getNet]
    set flop [expr {$net eq "NULL" ? "" : [load_flop $net]}]
  }
  set out [expr {$tail eq "" ? "" : [end_port [[$tail findITerm Q] getNet]]}]
  if {$out ne "scan_out\[$chain\]"} { incr misrouted }
  lappend lengths $length
  incr chained $length
  if {[dict size $domains] > 1} { incr crossing }
  set wanted [expr {$chain < 3 ? "always-on" : "tracking"}]
  if {$length > 0 && [dict keys $domains] ne $wanted} { incr crossing }
}
# Spare flops hold their own state, clocked but outside the chains, so that a later metal change can
# use one without changing any chain.
set flops 0
set spare_flops 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  if {[regexp {^(u_trk/)?spare_} [plain $inst]]} {
    incr spare_flops
  } else {
    incr flops
  }
}
set chains [llength [lsearch -all -not -exact $lengths 0]]
result [expr {$chains == 16}] "16 scan chains from scan_in ($chains)"
result [expr {$misrouted == 0}] "chain k ends on scan_out\[k\] ($misrouted not)"
result [expr {$chained == $flops && $flops > 0}] "every scan flop but the spares is on a chain ($chained of $flops)"
result [expr {$spares_chained == 0}] "$spare_flops spare flops off the chains, since each holds its own state for a later metal change ($spares_chained on a chain)"
result [expr {$crossing == 0}] "no chain crosses a domain, chains 0 to 2 always-on and 3 to 15 tracking ($crossing not)"
set core_lengths [lrange $lengths 1 2]
set trk_lengths [lrange $lengths 3 end]
set balanced [expr {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] <= 1
  && [tcl::mathfunc::max {*}$trk_lengths] - [tcl::mathfunc::min {*}$trk_lengths] <= 1}]
result $balanced "chains balanced within each group (lengths $lengths)"

puts "check: $failures failed"
exit [expr {$failures > 0}]
