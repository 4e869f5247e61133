# spare flop clocks
# Each spare flop takes its clock from the nearest leaf buffer of its own region's clk_core tree that
# drives fewer than 8 pins, so that the leaf keeps within the fanout limit of 8. The ECO stage then
# balances the spare with the leaf's registers.
proc leaf_clock {inst} {
  set net [[$inst findITerm A] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver [tree_driver $net]
    if {$driver eq ""} { return "" }
    set cell [$driver getInst]
    set input [$cell findITerm CLK]
    if {$input eq "NULL"} { set input [$cell findITerm A] }
    if {$input eq "NULL"} { return "" }
    set net [$input getNet]
  }
  return ""
}
proc region_of {inst} {
  set group [$inst getGroup]
  expr {$group eq "NULL" ? "strip" : [$group getName]}
}

set spare_leaves {}
foreach inst [[block] getInsts] {
  if {![regexp {^clock_(leaf|pair)_\d+$} [$inst getName]] || [leaf_clock $inst] ne "clk_core"} continue
  dict lappend spare_leaves [region_of $inst] $inst
}

set clocked 0
set farthest 0
foreach flop [[block] getInsts] {
  if {![regexp {^(u_trk/)?spare_.*_flop$} [plain_name $flop]]} continue
  lassign [centre [$flop findITerm CLK]] x y
  set best ""
  foreach leaf [dict get $spare_leaves [region_of $flop]] {
    set net [[$leaf findITerm X] getNet]
    if {[llength [clock_loads $net]] >= 8} continue
    lassign [centre [$leaf findITerm X]] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} { error "spares: no clock leaf with room for [$flop getName]" }
  [$flop findITerm CLK] connect $best
  incr clocked
  set farthest [expr {max($farthest, $best_distance)}]
}
puts [format "spares: %d spare flops on clock leaves, the farthest %.1f um from its leaf buffer" $clocked [expr {$farthest / double([[block] getDbUnitsPerMicron])}]]
