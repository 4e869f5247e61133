source flow/setup.tcl
load_stage pdn

# scan flops
# Every flop takes the muxed-scan cell with the same outputs. The scan input is left open until the
# chains are stitched after global placement.
set scan_cells {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
# The database swaps masters only between cells with the same pins, so each flop is made anew under
# its own name, in its group, with its nets.
proc replace_master {inst master} {
  set name [$inst getName]
  set group [$inst getGroup]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} { lappend nets [[$iterm getMTerm] getName] $net }
  }
  odb::dbInst_destroy $inst
  set made [odb::dbInst_create [block] $master $name]
  odb::dbIntProperty_create $made netlist 1
  if {$group ne "NULL"} { $group addInst $made }
  foreach {pin net} $nets { [$made findITerm $pin] connect $net }
  return $made
}

set db [ord::get_db]
set scan_en [[[block] findBTerm scan_en] getNet]
set swapped 0
set kept 0
foreach inst [[block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $scan_cells $master]} {
    set inst [replace_master $inst [$db findMaster [dict get $scan_cells $master]]]
    incr swapped
  } elseif {![string match sg13g2_sdf* $master]} {
    continue
  } else {
    incr kept
  }
  [$inst findITerm SCE] connect $scan_en
}
puts "scan: $swapped flops swapped, $kept scan flops from synthesis"

# clock gates
# The gates that synthesis inferred have their test enable tied low. Each takes scan_en, so that every
# gated register is clocked while shifting. A gate whose test enable the RTL drives (the domain gate,
# on scan_en or scan_mode) keeps its own net.
proc tied_low {net} {
  while {$net ne "NULL"} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "NULL"} { return 0 }
    set master [[$driver getMaster] getName]
    if {$master eq "sg13g2_tielo"} { return 1 }
    if {![string match sg13g2_buf_* $master]} { return 0 }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

set gates 0
set own_test_enable 0
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
  set test_enable [$inst findITerm SCE]
  set net [$test_enable getNet]
  if {$net ne "NULL" && $net eq $scan_en} continue
  if {$net ne "NULL" && ![tied_low $net]} {
    incr own_test_enable
    continue
  }
  $test_enable disconnect
  $test_enable connect $scan_en
  incr gates
}
puts "scan: $gates clock gates take scan_en, $own_test_enable keep the test enable of the RTL"

# ties left without a load
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] getName] ni {sg13g2_tiehi sg13g2_tielo}} continue
  set net [[lindex [$inst getITerms] 0] getNet]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { set net [$iterm getNet] }
  }
  if {$net eq "NULL" || [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} { odb::dbNet_destroy $net }
  }
}

connect_supplies
save_stage scan_swap
