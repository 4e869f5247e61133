source flow/setup.tcl
source flow/route_decap.tcl
load_stage route
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
set_parasitics
routing_layers

# timing on extracted wires
file mkdir $build/eco
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/eco/routed.spef
read_parasitics $build/eco/routed.spef
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

# pins of every net before the repair
proc net_pins {} {
  set pins {}
  foreach net [[block] getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    set list {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend list "[$inst getName]/[[$iterm getMTerm] getName] [$inst getLocation] [[$inst getMaster] getName]"
    }
    dict set pins [$net getName] [lsort $list]
  }
  return $pins
}
set before [net_pins]

# repair
# Plain fill makes way for the new and resized cells and is laid again afterwards, while the decap
# stays locked. Setup is repaired with 0.15 ns in hand, because this extraction reads the long nets of
# the labeler's lookup paths 3 to 4% lighter than sign-off's, which timed the worst of them up to 0.11
# ns better. Hold is repaired with 0.03 ns in hand, as in the earlier stages, since the fast corner's
# wires are now scaled as sign-off scales them, and the memory inputs keep their extra 0.1 ns. The
# repair is let spend more area per step than by default, because it stopped at the margin with room
# to spare. Slew and capacitance are repaired with 20% in hand before and after, because the hold
# repair downsizes drivers: delay cells on long configuration nets were left at 322 fF against 300 fF.
# New cells are legalized before each timing repair, so that it sees them where they will stay.
set decap_before [decap_summary "eco stage, before the repair"]
remove_plain_fill
global_route -start_incremental

# clock leaves on extracted wires
# The clock stage balances the levels below the taps on placement estimates, and routing moved single
# leaves by up to 0.1 ns from their tree's median. Each leaf buffer whose registers' mean arrival at the
# slow corner lies more than 20 ps from its tree's median takes the smallest size that brings it within
# 5 ps of the closest, under the clock stage's slew bound of 0.15 ns, and its nets are routed again
# below. The memory clock buffers are then sized again for their lead, since the leaves move the read
# registers. One that still leads by more than 0.47 ns gets a buffer ahead of it: with the smallest
# drivers above the leaves, several memories led their read registers by up to 0.53 ns at every size.
proc pin_of {iterm} {
  sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
proc leaf_registers {inst} {
  set pins {}
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {[$iterm isInputSignal] && [regexp {^sg13g2_s?df} [[[$iterm getInst] getMaster] getName]]} { lappend pins [pin_of $iterm] }
  }
  return $pins
}
proc mean_arrival {pins} {
  expr {[tcl::mathop::+ {*}[lmap pin $pins { get_property $pin arrival_max_rise }]] / double([llength $pins])}
}
set leaves {}
set arrivals {}
foreach inst [[block] getInsts] {
  if {![regexp {^clock_(leaf|pair)_\d+$} [$inst getName]]} continue
  set pins [leaf_registers $inst]
  if {[llength $pins] == 0} continue
  set tree [expr {[in_trk $inst] ? "tracking" : "always-on"}]
  lappend leaves [list $inst $tree $pins]
  dict lappend arrivals $tree {*}[lmap pin $pins { get_property $pin arrival_max_rise }]
}
set medians {}
dict for {tree values} $arrivals {
  dict set medians $tree [lindex [lsort -real $values] [expr {[llength $values] / 2}]]
}
puts "eco: median clock arrival by tree: $medians"
set resized 0
foreach pass {1 2} {
  foreach leaf $leaves {
    lassign $leaf inst tree pins
    set target [dict get $medians $tree]
    if {abs([mean_arrival $pins] - $target) <= 0.02} continue
    set original [[$inst getMaster] getName]
    set errors {}
    foreach master {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} {
      replace_cell [$inst getName] $master
      if {[tcl::mathfunc::max {*}[lmap pin $pins { get_property $pin slew_max_rise }]] > 0.15} continue
      lappend errors $master [expr {abs([mean_arrival $pins] - $target)}]
    }
    set best $original
    if {[llength $errors]} {
      set least [tcl::mathfunc::min {*}[dict values $errors]]
      foreach {master error} $errors {
        if {$error <= $least + 0.005} {
          set best $master
          break
        }
      }
    }
    replace_cell [$inst getName] $best
    if {$best ne $original} { incr resized }
  }
}
puts "eco: $resized clock leaf buffers resized"

# The stand-ins of a group of registers without a gate are buf_1 from the clock stage, and such groups
# were the latest of both routed trees, so a late one takes the smallest size of its second stand-in
# that brings it within 5 ps of the closest, its leaf buffer sized again with it.
set stand_ins 0
foreach leaf $leaves {
  lassign $leaf inst tree pins
  set target [dict get $medians $tree]
  set second [[block] findInst [$inst getName]_second]
  if {$second eq "NULL" || [mean_arrival $pins] - $target <= 0.02} continue
  set original [list [[$second getMaster] getName] [[$inst getMaster] getName]]
  set choices {}
  foreach second_master {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} {
    replace_cell [$second getName] $second_master
    foreach master {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} {
      replace_cell [$inst getName] $master
      if {[tcl::mathfunc::max {*}[lmap pin $pins { get_property $pin slew_max_rise }]] > 0.15} continue
      lappend choices [list $second_master $master [expr {abs([mean_arrival $pins] - $target)}]]
    }
  }
  set best $original
  if {[llength $choices]} {
    set least [tcl::mathfunc::min {*}[lmap choice $choices { lindex $choice 2 }]]
    foreach choice $choices {
      if {[lindex $choice 2] <= $least + 0.005} {
        set best [lrange $choice 0 1]
        break
      }
    }
  }
  replace_cell [$second getName] [lindex $best 0]
  replace_cell [$inst getName] [lindex $best 1]
  if {$best ne $original} { incr stand_ins }
}
puts "eco: $stand_ins late groups without a gate resized with their stand-ins"

# late tails
# A group whose latest register is more than 80 ps after its tree's median sets the skew on its own, and
# on the netlist with the tracking clock stop two such groups made the tracking tree 10 ps too wide. A
# delay buffer that the clock stage put ahead of such a group is taken out, and its stand-ins and leaf
# buffer take the sizes that make its latest register earliest, within the slew bound and with no
# register brought more than 60 ps ahead of the median. An ungated group's three-cell chain of
# stand-ins and leaf was still 0.12 ns late at every size, so it may lose its first stand-in.
proc arrival_range {pins} {
  set values [lmap pin $pins { get_property $pin arrival_max_rise }]
  list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
}
proc driver_of {iterm} {
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} { return [$other getInst] }
  }
  return ""
}
# clock registers below a net, through buffers and gates
proc registers_below {net depth} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_s?df} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend pins [pin_of $iterm]
    } elseif {[regexp {^sg13g2_buf_} $master] && $depth < 6} {
      lappend pins {*}[registers_below [[$inst findITerm X] getNet] [expr {$depth + 1}]]
    } elseif {[regexp {^sg13g2_s?lgcp} $master] && [[$iterm getMTerm] getName] eq "CLK" && $depth < 6} {
      lappend pins {*}[registers_below [[$inst findITerm GCLK] getNet] [expr {$depth + 1}]]
    }
  }
  return $pins
}
set tails 0
set delays_removed 0
set stand_ins_removed 0
foreach leaf $leaves {
  lassign $leaf inst tree pins
  set target [dict get $medians $tree]
  if {[lindex [arrival_range $pins] 1] - $target <= 0.08} continue
  incr tails
  set delay [driver_of [$inst findITerm A]]
  if {$delay ne "" && [regexp {^clock_delay_\d+$} [$delay getName]]} {
    set upstream [[$delay findITerm A] getNet]
    set output [[$delay findITerm X] getNet]
    [$delay findITerm A] disconnect
    [$delay findITerm X] disconnect
    foreach load [$output getITerms] {
      $load disconnect
      $load connect $upstream
    }
    odb::dbInst_destroy $delay
    odb::dbNet_destroy $output
    incr delays_removed
  }
  set first [[block] findInst [$inst getName]_first]
  set second [[block] findInst [$inst getName]_second]
  set stand_in_masters {{} {}}
  if {$first ne "NULL" && $second ne "NULL"} {
    set stand_in_masters {}
    foreach first_master {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4} {
      foreach second_master {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} {
        lappend stand_in_masters [list $first_master $second_master]
      }
    }
  }
  set original [list {} {} [[$inst getMaster] getName]]
  if {$first ne "NULL" && $second ne "NULL"} {
    set original [list [[$first getMaster] getName] [[$second getMaster] getName] [[$inst getMaster] getName]]
  }
  set best $original
  set best_latest [lindex [arrival_range $pins] 1]
  foreach stand_ins $stand_in_masters {
    lassign $stand_ins first_master second_master
    if {$first_master ne ""} {
      replace_cell [$first getName] $first_master
      replace_cell [$second getName] $second_master
    }
    foreach master {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} {
      replace_cell [$inst getName] $master
      if {[tcl::mathfunc::max {*}[lmap pin $pins { get_property $pin slew_max_rise }]] > 0.15} continue
      lassign [arrival_range $pins] earliest latest
      if {$earliest < $target - 0.06} continue
      if {$latest < $best_latest - 0.002} {
        set best [list $first_master $second_master $master]
        set best_latest $latest
      }
    }
  }
  if {[lindex $best 0] ne ""} {
    replace_cell [$first getName] [lindex $best 0]
    replace_cell [$second getName] [lindex $best 1]
  }
  replace_cell [$inst getName] [lindex $best 2]

  # A group still late after sizing hangs its second stand-in on the group buffer and loses the first.
  # The group buffer then drives one more stand-in, which on the netlist with the spare cells made a
  # gated group beside five such groups end 0.18 ns after the median. The group buffer is sized with
  # them, and the change is kept only if the latest register below the group buffer comes earlier,
  # with none there more than 50 ps ahead of the median.
  if {$best_latest - $target > 0.08 && [lindex $best 0] ne ""} {
    set group_net [[$first findITerm A] getNet]
    set first_net [[$first findITerm X] getNet]
    set group_buffer [driver_of [$first findITerm A]]
    set subtree [registers_below $group_net 0]
    set best_worst [lindex [arrival_range $subtree] 1]
    set group_masters {}
    if {$group_buffer ne "" && [regexp {^clock_group_\d+$} [$group_buffer getName]]} {
      set group_original [[$group_buffer getMaster] getName]
      set group_masters [lsort -unique [list $group_original sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16]]
    }
    [$second findITerm A] disconnect
    [$second findITerm A] connect $group_net
    set shorter {}
    foreach group_master [expr {[llength $group_masters] ? $group_masters : {{}}}] {
      if {$group_master ne ""} { replace_cell [$group_buffer getName] $group_master }
      foreach second_master {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} {
        replace_cell [$second getName] $second_master
        foreach master {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} {
          replace_cell [$inst getName] $master
          if {[tcl::mathfunc::max {*}[lmap pin $pins { get_property $pin slew_max_rise }]] > 0.15} continue
          lassign [arrival_range $pins] earliest latest
          if {$earliest < $target - 0.06} continue
          lassign [arrival_range $subtree] subtree_earliest subtree_latest
          if {$subtree_earliest < $target - 0.05} continue
          set worst [expr {max($latest, $subtree_latest)}]
          if {$worst < $best_worst - 0.002} {
            set shorter [list $group_master $second_master $master]
            set best_worst $worst
            set shorter_latest $latest
          }
        }
      }
    }
    if {[llength $shorter]} {
      [$first findITerm A] disconnect
      odb::dbInst_destroy $first
      odb::dbNet_destroy $first_net
      lassign $shorter group_master second_master master
      if {$group_master ne ""} { replace_cell [$group_buffer getName] $group_master }
      replace_cell [$second getName] $second_master
      replace_cell [$inst getName] $master
      set best [list removed $second_master $master $group_master]
      set best_latest $shorter_latest
      incr stand_ins_removed
    } else {
      [$second findITerm A] disconnect
      [$second findITerm A] connect $first_net
      if {[llength $group_masters]} { replace_cell [$group_buffer getName] $group_original }
      replace_cell [$second getName] [lindex $best 1]
      replace_cell [$inst getName] [lindex $best 2]
    }
  }
  puts [format "eco: late group %s, latest register %.3f ns after the median, sizes %s" [$inst getName] [expr {$best_latest - $target}] $best]
}
puts "eco: $tails late tails, $delays_removed delay buffers and $stand_ins_removed first stand-ins taken out"

# latest groups of each tree after the passes
set latest {}
foreach leaf $leaves {
  lassign $leaf inst tree pins
  if {[catch {arrival_range $pins} range]} continue
  lappend latest [list [$inst getName] $tree [expr {[lindex $range 1] - [dict get $medians $tree]}]]
}
foreach entry [lrange [lsort -real -decreasing -index 2 $latest] 0 4] {
  puts [format "eco: after the passes, group %s (%s) ends %.3f ns after the median" {*}$entry]
}

# memory clock leads
proc read_registers {net depth} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_s?df} $master] && [[$iterm getMTerm] getName] eq "D"} {
      lappend found [$inst findITerm CLK]
    } elseif {[regexp {^sg13g2_buf_} $master] && $depth < 4} {
      lappend found {*}[read_registers [[$inst findITerm X] getNet] [expr {$depth + 1}]]
    }
  }
  return $found
}

# a buffer ahead of a clock input, of the size that brings the measure closest to the goal, or none
proc delay_ahead {input measure goal} {
  set net [$input getNet]
  set index 0
  foreach inst [[block] getInsts] {
    if {[regexp {^clock_delay_(\d+)$} [$inst getName] -> number]} { set index [expr {max($index, $number)}] }
  }
  set buffer [odb::dbInst_create [block] [[ord::get_db] findMaster sg13g2_buf_1] clock_delay_[incr index]]
  set output [odb::dbNet_create [block] clock_delay_${index}_net]
  $output setSigType CLOCK
  set error [expr {abs([{*}$measure] - $goal)}]
  $input disconnect
  $input connect $output
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  set inst [$input getInst]
  $buffer setLocation {*}[$inst getLocation]
  $buffer setPlacementStatus PLACED
  if {[$inst getGroup] ne "NULL"} { [$inst getGroup] addInst $buffer }
  set best ""
  foreach master {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4} {
    replace_cell [$buffer getName] $master
    set value [expr {abs([{*}$measure] - $goal)}]
    if {$value < $error - 0.002} {
      set best $master
      set error $value
    }
  }
  if {$best eq ""} {
    $input disconnect
    $input connect $net
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
    return 0
  }
  replace_cell [$buffer getName] $best
  return 1
}
proc lead_of {readers pin} {
  expr {[mean_arrival $readers] - [get_property $pin arrival_max_rise]}
}
set memory_resized 0
foreach inst [[block] getInsts] {
  if {![string match clock_memory_* [$inst getName]]} continue
  set pin [lindex [lmap iterm [[[$inst findITerm X] getNet] getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] 0]
  set port [string index [[$pin getMTerm] getName] 0]
  set readers {}
  foreach data [[$pin getInst] getITerms] {
    if {[string match ${port}_DOUT* [[$data getMTerm] getName]] && [$data getNet] ne "NULL"} {
      lappend readers {*}[read_registers [$data getNet] 0]
    }
  }
  if {[llength $readers] == 0} continue
  set readers [lmap iterm [lsort -unique $readers] { pin_of $iterm }]
  set lead [expr {[mean_arrival $readers] - [get_property [pin_of $pin] arrival_max_rise]}]
  if {$lead >= 0.33 && $lead <= 0.47} continue
  set original [[$inst getMaster] getName]
  set best $original
  set best_error [expr {abs($lead - 0.4)}]
  foreach master {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} {
    replace_cell [$inst getName] $master
    set error [expr {abs([mean_arrival $readers] - [get_property [pin_of $pin] arrival_max_rise] - 0.4)}]
    if {$error < $best_error} {
      set best $master
      set best_error $error
    }
  }
  replace_cell [$inst getName] $best
  puts [format "eco: %s lead %.3f ns, %s to %s" [$inst getName] $lead $original $best]
  if {$best ne $original} { incr memory_resized }
  set lead [expr {[mean_arrival $readers] - [get_property [pin_of $pin] arrival_max_rise]}]
  if {$lead > 0.47 && [delay_ahead [$inst findITerm A] [list lead_of $readers [pin_of $pin]] 0.4]} {
    puts [format "eco: %s lead %.3f ns, %.3f ns with a buffer ahead" [$inst getName] $lead [lead_of $readers [pin_of $pin]]]
  }
}
puts "eco: $memory_resized memory clock buffers resized"
assign_domains
detailed_placement

repair_design -slew_margin 20 -cap_margin 20
assign_domains
detailed_placement
set_opt_config -area_per_period 20
# Paths within 0.5 ns of the period are repaired too. Release 1.3 met setup with 0.59 ns to spare, and
# on the 6,443-site outline two labeler lookups placed apart from their flops were left at 0.32 ns.
repair_timing -setup -setup_margin 0.5
set sram_clocks [get_pins -of_objects [get_cells -hierarchical * -filter "ref_name =~ RM_IHPSG13_*"] -filter "name =~ *_CLK"]
set_clock_uncertainty -hold 0.15 $sram_clocks
repair_timing -hold -hold_margin 0.03
unset_clock_uncertainty -hold $sram_clocks
assign_domains
detailed_placement
repair_design -slew_margin 20 -cap_margin 20
assign_domains
detailed_placement
connect_supplies
global_route -end_incremental

# Wires of every net whose pins changed or moved are removed, and the router lays them again.
set after [net_pins]
set rerouted 0
dict for {name pins} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
  set wire [[[block] findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
puts "eco: wires of $rerouted changed nets removed"

detailed_route -output_drc $build/eco/drc.rpt -bottom_routing_layer Metal2 -top_routing_layer Metal5 -verbose 1
check_antennas -report_file $build/eco/antenna.rpt

# late groups on the routed wires
# Legalizing and routing the resized clock cells can move a group by tens of ps from what the passes
# above saw on the wires of the route stage: on the 6,443-site outline an ungated group, planned 34 ps
# after its tree's median, ended 100 ps after it, and the tracking tree 0.2 ps over 130 ps. Its leaf
# and second stand-in were already at their best sizes, and the delay lay in the group buffer and the
# first stand-in. Each group still more than 75 ps late on the extracted wires of this route therefore
# takes the sizes of its group buffer, stand-ins and leaf buffer that make the latest register below
# the group buffer earliest, with no register there brought more than 50 ps ahead of the median, and
# the changed nets are routed again.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/eco/late.spef
read_parasitics $build/eco/late.spef
set arrivals {}
foreach leaf $leaves {
  lassign $leaf inst tree pins
  dict lappend arrivals $tree {*}[lmap pin $pins { get_property $pin arrival_max_rise }]
}
set medians {}
dict for {tree values} $arrivals {
  dict set medians $tree [lindex [lsort -real $values] [expr {[llength $values] / 2}]]
}
global_route -start_incremental
set late_resized 0
foreach leaf $leaves {
  lassign $leaf inst tree pins
  set target [dict get $medians $tree]
  set latest [lindex [arrival_range $pins] 1]
  if {$latest - $target <= 0.075} continue
  set cells {}
  set choices {}
  foreach {suffix masters} {_second {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} _first {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4}} {
    set cell [[block] findInst [$inst getName]$suffix]
    if {$cell ne "NULL"} {
      lappend cells $cell
      lappend choices $masters
    }
  }
  set top [expr {[llength $cells] ? [lindex $cells end] : $inst}]
  set group_buffer [driver_of [$top findITerm A]]
  set subtree $pins
  if {$group_buffer ne "" && [regexp {^clock_group_\d+$} [$group_buffer getName]]} {
    lappend cells $group_buffer
    lappend choices [lsort -unique [list [[$group_buffer getMaster] getName] sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16]]
    set subtree [registers_below [[$group_buffer findITerm X] getNet] 0]
  }
  lappend cells $inst
  lappend choices {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
  set original [lmap cell $cells { [$cell getMaster] getName }]
  set best $original
  set best_worst [lindex [arrival_range $subtree] 1]
  set start_worst $best_worst
  # every combination of sizes, counted like the digits of a number
  set counts [lmap list $choices { llength $list }]
  set total [tcl::mathop::* {*}$counts]
  for {set index 0} {$index < $total} {incr index} {
    set rest $index
    set sizes {}
    foreach cell $cells list $choices count $counts {
      set master [lindex $list [expr {$rest % $count}]]
      set rest [expr {$rest / $count}]
      replace_cell [$cell getName] $master
      lappend sizes $master
    }
    if {[tcl::mathfunc::max {*}[lmap pin $pins { get_property $pin slew_max_rise }]] > 0.15} continue
    lassign [arrival_range $subtree] earliest worst
    if {$earliest < $target - 0.05} continue
    if {$worst < $best_worst - 0.002} {
      set best $sizes
      set best_worst $worst
    }
  }
  foreach cell $cells master $best { replace_cell [$cell getName] $master }
  if {$best ne $original} { incr late_resized }
  puts [format "eco: routed group %s %.3f ns after the median, latest below its group buffer %.3f ns, then %.3f ns with sizes %s" \
    [$inst getName] [expr {$latest - $target}] [expr {$start_worst - $target}] [expr {$best_worst - $target}] $best]
}
puts "eco: $late_resized late groups on the routed wires resized"
assign_domains
detailed_placement
connect_supplies
global_route -end_incremental
detailed_route -output_drc $build/eco/drc.rpt -bottom_routing_layer Metal2 -top_routing_layer Metal5 -verbose 1
check_antennas -report_file $build/eco/antenna.rpt

# fill again
place_fillers
check_placement
if {[decap_summary "eco stage, after the repair"] != $decap_before} { error "decap: the repair removed decap cells" }

save_stage eco

# timing after the repair
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/eco/final.spef
read_parasitics $build/eco/final.spef
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 5 -digits 3 -fields {fanout cap slew}
report_checks -path_delay min -group_path_count 3 -digits 3
