# decap cells and plain fill
# The kit's LEF gives decap the class of fill (CORE SPACER), so the stock filler removal would take it
# out with the plain fill. Decap is placed LOCKED, and only plain fill is removed, by master.

# Each cell's capacitance is its devices' gate area in the kit's cell netlist times the oxide
# capacitance of the kit's device models (15.4 fF/um2 for the NMOS, 17.5 fF/um2 for the PMOS).
set decap_ff {sg13g2_decap_8 48.0 sg13g2_decap_4 24.0}
set plain_fill {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}

# A rerouted net's diode or a hold buffer must find a free site near its sink, so every row keeps a gap
# of plain fill of at least three sites at most this far after the last one.
set fill_gap_pitch 46.0
set fill_gap_sites 3

# The ECO stage sizes the clock leaves, stand-ins and memory clock buffers again on extracted wires, up
# to buf_16 (12 um). Locked decap beside them made the legalizer move grown leaves, and clock gates
# pushed aside by them, by up to 72 um, which widened the routed tracking tree to 161 ps. Keeping the
# sites beside each such buffer free of decap was not enough, because logic fills most of them. So on
# each side of each buffer decap is left out until the free sites there add up to the growth to buf_16.
set clock_growth_pattern {^clock_(leaf|pair|memory)_\d+(_first|_second)?$}
set clock_growth_width 12.0

proc decap_summary {label} {
  set counts {VDD 0 VDDT 0}
  set farads {VDD 0.0 VDDT 0.0}
  foreach inst [[block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $::decap_ff $master]} continue
    set net [[$inst findITerm VDD] getNet]
    if {$net eq "NULL"} { error "decap: [$inst getName] has no supply" }
    set supply [$net getName]
    dict incr counts $supply
    dict set farads $supply [expr {[dict get $farads $supply] + [dict get $::decap_ff $master] * 1e-15}]
  }
  foreach supply {VDD VDDT} {
    puts [format "decap: %s, %s %d cells %.3f nF" $label $supply [dict get $counts $supply] [expr {[dict get $farads $supply] * 1e9}]]
  }
  expr {[dict get $counts VDD] + [dict get $counts VDDT]}
}

proc remove_plain_fill {} {
  set removed 0
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] in $::plain_fill} {
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  puts "fill: $removed plain fill cells removed"
}

# region group of a cell placed north of the strip, by its middle
proc join_region {inst} {
  set boundary [[lindex [[[block] findRegion $::trk_region] getBoundaries] 0] yMin]
  set frame_bottom [[lindex [[[block] findRegion $::frame_region] getBoundaries] 0] yMin]
  set box [$inst getBBox]
  set middle [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$middle < $boundary} return
  [[block] findGroup [expr {$middle < $frame_bottom ? $::trk_region : $::frame_region}]] addInst $inst
}

# Decap fills every free run of four sites or more, with plain fill in the rest, since the placer must
# fill every gap. Decap is then taken out where a row would run further than the gap pitch without a
# gap of plain fill. A removed decap leaves a gap of four or seven sites.
proc place_decap {} {
  filler_placement -prefix DECAP_ [concat [dict keys $::decap_ff] sg13g2_fill_2 sg13g2_fill_1]

  set cells {}
  foreach inst [[block] getInsts] {
    if {![$inst isPlaced] || [[$inst getMaster] isBlock] || [[$inst getMaster] getName] in $::plain_fill} continue
    set box [$inst getBBox]
    dict lappend cells [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
  set units [[block] getDbUnitsPerMicron]
  set pitch [expr {round($::fill_gap_pitch * $units)}]

  set kept_free 0
  set removed 0
  set gaps 0
  foreach row [[block] getRows] {
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    set least [expr {$::fill_gap_sites * $site}]
    set position [$box xMin]
    set since [$box xMin]
    set members {}
    if {[dict exists $cells [$box yMin]]} {
      foreach cell [dict get $cells [$box yMin]] {
        lassign $cell left right
        if {$left >= [$box xMin] && $right <= [$box xMax]} { lappend members $cell }
      }
    }
    set members [lsort -integer -index 0 $members]
    set growth_room [expr {round($::clock_growth_width * $units)}]
    set freed {}
    set count [llength $members]
    for {set index 0} {$index < $count} {incr index} {
      lassign [lindex $members $index] left right inst
      if {![regexp $::clock_growth_pattern [$inst getName]]} continue
      set need [expr {$growth_room - ($right - $left)}]
      foreach step {1 -1} {
        set free 0
        set edge [expr {$step > 0 ? $right : $left}]
        for {set other [expr {$index + $step}]} {$other >= 0 && $other < $count && $free < $need} {incr other $step} {
          lassign [lindex $members $other] other_left other_right other_inst
          set free [expr {$free + ($step > 0 ? $other_left - $edge : $edge - $other_right)}]
          set edge [expr {$step > 0 ? $other_right : $other_left}]
          if {$free < $need && [dict exists $::decap_ff [[$other_inst getMaster] getName]]} {
            dict set freed $other_inst 1
            set free [expr {$free + $other_right - $other_left}]
          }
        }
      }
    }
    foreach cell $members {
      lassign $cell left right inst
      if {$left - $position >= $least} {
        set since $left
        incr gaps
      }
      if {[dict exists $freed $inst]} {
        odb::dbInst_destroy $inst
        incr kept_free
        set since $right
        set position $right
        continue
      }
      if {[dict exists $::decap_ff [[$inst getMaster] getName]] && $right - $since > $pitch} {
        odb::dbInst_destroy $inst
        set since $right
        incr removed
        incr gaps
      }
      set position $right
    }
  }
  puts "decap: $removed cells taken out for plain fill gaps, $gaps gaps of at least $::fill_gap_sites sites"
  puts "decap: $kept_free cells taken out where clock buffers grow"

  foreach inst [[block] getInsts] {
    if {![dict exists $::decap_ff [[$inst getMaster] getName]]} continue
    $inst setPlacementStatus LOCKED
    join_region $inst
  }
  connect_supplies
}
