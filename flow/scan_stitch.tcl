source flow/setup.tcl
load_stage global_place

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# The clock of a flop is the port found by walking back from its clock pin through buffers, inverters
# and clock gates.
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver [driver_of $net]
    if {$driver eq ""} { return "" }
    set cell [$driver getInst]
    set input [$cell findITerm CLK]
    if {$input eq "NULL"} { set input [$cell findITerm A] }
    if {$input eq "NULL"} { return "" }
    set net [$input getNet]
  }
  return ""
}

# flops by chain group
set groups {afe {} core {} trk {}}
# Spare flops stay off the chains, since their clock is connected only once the tree is built and a
# spare on a chain would change the chain lengths when it is used.
foreach inst [[block] getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  if {[regexp {^(u_trk/)?spare_} [plain_name $inst]]} continue
  set clock [clock_port $inst]
  if {[in_trk $inst]} {
    if {$clock ne "clk_core"} { error "scan: tracking flop [plain_name $inst] is clocked from '$clock'" }
    dict lappend groups trk $inst
  } elseif {$clock eq "clk_afe"} {
    dict lappend groups afe $inst
  } elseif {$clock eq "clk_core"} {
    dict lappend groups core $inst
  } else {
    error "scan: flop [plain_name $inst] is clocked from '$clock'"
  }
}

# order by location
# A group of n chains is cut into n vertical stripes of equal count, and each chain runs through its
# stripe in bands 20 um tall, turning at the end of each band.
proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc order_chains {flops count} {
  set by_x [lsort -integer -index 1 [lmap inst $flops { list $inst {*}[centre $inst] }]]
  set total [llength $by_x]
  set band [expr {round(20.0 * [[block] getDbUnitsPerMicron])}]
  set chains {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * $total / $count}]
    set last [expr {($chain + 1) * $total / $count - 1}]
    set keyed {}
    foreach item [lrange $by_x $first $last] {
      lassign $item inst x y
      set row [expr {$y / $band}]
      lappend keyed [list $inst $row [expr {$row % 2 ? -$x : $x}]]
    }
    lappend chains [lmap item [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] { lindex $item 0 }]
  }
  return $chains
}

# A chain must not end on the first stage of a synchronizer, whose output the tester would sample
# while it may still be settling: such a last flop trades places with the nearest one before it.
proc first_stage {inst} {
  string match */stage1* [plain_name $inst]
}
proc fix_tail {chain} {
  set last [expr {[llength $chain] - 1}]
  for {set i $last} {$i >= 0} {incr i -1} {
    if {![first_stage [lindex $chain $i]]} break
  }
  if {$i < 0} { error "scan: a chain holds only synchronizer first stages" }
  if {$i != $last} {
    set keep [lindex $chain $i]
    lset chain $i [lindex $chain $last]
    lset chain $last $keep
  }
  return $chain
}

set chains {}
lappend chains {*}[order_chains [dict get $groups afe] 1]
lappend chains {*}[order_chains [dict get $groups core] 2]
lappend chains {*}[order_chains [dict get $groups trk] 13]

# stitching
proc output_net {inst} {
  set q [$inst findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [block] "scan_q_[$inst getId]"]
    $q connect $net
  }
  return $net
}

# The chain output drives its scan_out port directly. Port buffers and ties that the netlist had there
# may be shared between ports, so the port leaves their net, and those left without a load go.
proc connect_scan_out {port net} {
  set bterm [[block] findBTerm $port]
  $bterm disconnect
  $bterm connect $net
}
proc remove_unloaded {} {
  set removed 1
  set count 0
  while {$removed} {
    set removed 0
    foreach inst [[block] getInsts] {
      if {![regexp {^sg13g2_(buf|tiehi|tielo)} [[$inst getMaster] getName]]} continue
      if {[regexp {^(u_trk/)?spare_} [plain_name $inst]]} continue
      set output ""
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { set output [$iterm getNet] }
      }
      if {$output eq "" || $output eq "NULL" || ([llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0)} {
        odb::dbInst_destroy $inst
        if {$output ne "" && $output ne "NULL"} { odb::dbNet_destroy $output }
        set removed 1
        incr count
      }
    }
  }
  puts "scan: $count port buffers and ties left without a load removed"
}

# Tracking chains leave the domain through a clamp. The netlist has none on the scan outputs, so one
# sg13g2_and2_1 is added for each in the always-on strip, on the isolation net of the report clamps.
proc isolation_net {} {
  foreach inst [[block] getInsts] {
    if {[string match u_clamp_* [plain_name $inst]] && [string match sg13g2_and2_* [[$inst getMaster] getName]]} {
      return [[$inst findITerm B] getNet]
    }
  }
  error "scan: no isolation clamp found to take the isolation net from"
}
proc add_clamp {index net} {
  set port [[block] findBTerm "scan_out\[$index\]"]
  set clamp [odb::dbInst_create [block] [[ord::get_db] findMaster sg13g2_and2_1] "scan_clamp_$index"]
  # counted as a netlist cell, so that it never follows its driver into the tracking group
  odb::dbIntProperty_create $clamp netlist 1
  [$clamp findITerm A] connect $net
  [$clamp findITerm B] connect [isolation_net]
  set clamped [odb::dbNet_create [block] "scan_clamp_out_$index"]
  [$clamp findITerm X] connect $clamped
  set pin [lindex [$port getBPins] 0]
  set box [$pin getBBox]
  $clamp setLocation [expr {[$box xMin] - round(30.0 * [[block] getDbUnitsPerMicron])}] [$box yMin]
  $clamp setPlacementStatus PLACED
  return $clamped
}

set index 0
foreach chain $chains {
  set chain [fix_tail $chain]
  set previous [[[block] findBTerm "scan_in\[$index\]"] getNet]
  foreach inst $chain {
    set scan_input [$inst findITerm SCD]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [output_net $inst]
  }
  if {$index >= 3} {
    set previous [add_clamp $index $previous]
  }
  connect_scan_out "scan_out\[$index\]" $previous
  puts "scan: chain $index, [llength $chain] flops[expr {$index >= 3 ? ", out through scan_clamp_$index" : ""}]"
  incr index
}

remove_unloaded
save_stage scan_stitch
