source flow/setup.tcl
load_stage scan_stitch
read_sdc constraints/func.sdc
set_parasitics
routing_layers

# memory read registers
# A memory's read data leaves about 0.4 ns after its clock to output, so every register that a memory
# output feeds, directly or through buffers and inverters, is moved in front of that pin, outside the
# keep-out, with the cells between them, before the legalizer runs.
proc read_path {net depth} {
  set cells {}
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} continue
    set cell [$load getInst]
    set master [[$cell getMaster] getName]
    if {[string match sg13g2_sdf* $master]} {
      lappend cells $cell
    } elseif {$depth < 4 && [regexp {^sg13g2_(buf|inv)_} $master]} {
      foreach output [$cell getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        set behind [read_path [$output getNet] [expr {$depth + 1}]]
        if {[llength $behind]} { lappend cells $cell {*}$behind }
      }
    }
  }
  return $cells
}
set front [expr {round(7.0 * [[block] getDbUnitsPerMicron])}]
set row [expr {round(3.78 * [[block] getDbUnitsPerMicron])}]
set captured 0
foreach memory [[block] getInsts] {
  if {![[$memory getMaster] isBlock]} continue
  set box [$memory getBBox]
  set y [expr {[$memory getOrient] eq "MX" ? [$box yMax] + $front : [$box yMin] - $front - $row}]
  foreach output [$memory getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
    foreach cell [read_path [$output getNet] 0] {
      $cell setLocation [[$output getBBox] xMin] $y
      incr captured
    }
  }
}
puts "place: $captured memory read registers and the cells before them moved to their pins"
detailed_placement

# Spare cells keep the places that the legalizer gave them, and their locked status keeps them from
# every later move and repair.
set spares 0
foreach inst [[block] getInsts] {
  if {[regexp {^(u_trk/)?spare_} [plain_name $inst]]} {
    $inst setPlacementStatus LOCKED
    incr spares
  }
}
puts "place: $spares spare cells locked"

# reset trees
# Timing-driven global placement buffers the reset nets while the cells are still far from their
# places, and the repair below then buffered each link of those chains again, which left reset paths
# 50 buffers deep and up to 5.6 ns over their recovery check. Its buffers behind reset pins are taken
# out first, so that the repair plans each reset tree from its source.
proc reset_chain {inst found} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach driver [[$iterm getNet] getITerms] {
      if {![$driver isOutputSignal]} continue
      set cell [$driver getInst]
      if {![string match rebuffer* [$cell getName]] || [dict exists $found [$cell getName]]} continue
      dict set found [$cell getName] 1
      set found [reset_chain $cell $found]
    }
  }
  return $found
}
set found {}
foreach inst [[block] getInsts] {
  set pin [$inst findITerm RESET_B]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
  foreach driver [[$pin getNet] getITerms] {
    if {![$driver isOutputSignal]} continue
    set cell [$driver getInst]
    if {![string match rebuffer* [$cell getName]] || [dict exists $found [$cell getName]]} continue
    dict set found [$cell getName] 1
    set found [reset_chain $cell $found]
  }
}
set chained [dict keys $found]
puts "place: [llength $chained] placement buffers on reset trees removed"
if {[llength $chained]} { remove_buffers {*}$chained }

# electrical repair
# The buffers of every net are planned anew, scan_en and the reset trees included. Repairing only the
# nets over a limit left reset trees up to 42 buffers deep.
estimate_parasitics -placement
repair_design -pre_placement
assign_domains
detailed_placement

# port buffers
# Sign-off wants a buffer at every port that switches, and inputs that feed one register directly
# had none.
buffer_ports -inputs -outputs
assign_domains
detailed_placement

# The scan clamps are kept as inserted from here on, like the netlist's clamps. Marked any earlier,
# they would get no port buffer, since the port buffering leaves the nets of untouchable drivers alone.
foreach inst [[block] getInsts] {
  if {[string match scan_clamp_* [$inst getName]]} { $inst setDoNotTouch 1 }
}

# setup repair before the clock tree
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.0
assign_domains
detailed_placement
connect_supplies
check_placement

# reports
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 3 -fields {fanout cap slew}
report_design_area

save_stage place
