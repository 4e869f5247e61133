source flow/setup.tcl
load_stage place
read_sdc constraints/func.sdc
set_parasitics
routing_layers

proc dbu {value} { expr {round($value * [[block] getDbUnitsPerMicron])} }

proc clock_loads {net} {
  lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }
}

proc tree_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc centre {iterm} {
  set inst [$iterm getInst]
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} { set box [$iterm getBBox] }
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# clock gates by their registers
# Synthesis groups the bits of an enable by name, and the placer spreads them by their data, so the
# registers of one gate can lie a millimetre apart. Each gate's registers are therefore split by place
# into parts of at most 120 um, and every part past the first gets a copy of the gate. Each gate then
# stands at the middle of its part and drives a buf_4 next to it, since a single-drive gate meets the
# clock slew limit only over a very short wire.
set leaf_master [[ord::get_db] findMaster sg13g2_buf_4]

proc span_of {iterms} {
  set xs [lmap iterm $iterms { lindex [centre $iterm] 0 }]
  set ys [lmap iterm $iterms { lindex [centre $iterm] 1 }]
  expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}
}

proc split_span {iterms limit} {
  if {[llength $iterms] == 1 || [span_of $iterms] <= $limit} { return [list $iterms] }
  set xs [lmap iterm $iterms { lindex [centre $iterm] 0 }]
  set ys [lmap iterm $iterms { lindex [centre $iterm] 1 }]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lmap pair [lsort -integer -index 1 [lmap iterm $iterms { list $iterm [lindex [centre $iterm] $axis] }]] { lindex $pair 0 }]
  set half [expr {[llength $sorted] / 2}]
  concat [split_span [lrange $sorted 0 [expr {$half - 1}]] $limit] [split_span [lrange $sorted $half end] $limit]
}

proc middle {iterms} {
  set xs [lmap iterm $iterms { lindex [centre $iterm] 0 }]
  set ys [lmap iterm $iterms { lindex [centre $iterm] 1 }]
  list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

# a buffer of the given cell at the middle of its loads, which it takes over from their net
proc leaf_buffer {master name input loads group} {
  set buffer [odb::dbInst_create [block] $master $name]
  set net [odb::dbNet_create [block] ${name}_net]
  $net setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  [$buffer findITerm A] connect $input
  [$buffer findITerm X] connect $net
  $buffer setLocation {*}[middle $loads]
  $buffer setPlacementStatus PLACED
  if {$group ne "NULL"} { $group addInst $buffer }
  return $net
}

set gates {}
foreach inst [[block] getInsts] {
  if {[string match sg13g2_slgcp* [[$inst getMaster] getName]] && ![string match u_trk_clock_gate/* [plain_name $inst]]} {
    lappend gates $inst
  }
}
set copies 0
set leaves 0
foreach inst $gates {
  set master [$inst getMaster]
  set net [[$inst findITerm GCLK] getNet]
  set loads [clock_loads $net]
  if {[llength $loads] == 0} continue
  set parts [split_span $loads [dbu 120.0]]
  set index -1
  foreach part $parts {
    incr index
    set gate $inst
    set output $net
    if {$index > 0} {
      set gate [odb::dbInst_create [block] $master "[$inst getName]_copy$index"]
      set output [odb::dbNet_create [block] "[$inst getName]_copy${index}_net"]
      $output setSigType CLOCK
      foreach pin {CLK GATE SCE} { [$gate findITerm $pin] connect [[$inst findITerm $pin] getNet] }
      [$gate findITerm GCLK] connect $output
      if {[$inst getGroup] ne "NULL"} { [$inst getGroup] addInst $gate }
      foreach iterm $part {
        $iterm disconnect
        $iterm connect $output
      }
      incr copies
    }
    lassign [middle $part] x y
    $gate setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $gate setPlacementStatus PLACED
    leaf_buffer $leaf_master clock_leaf_[incr leaves] $output $part [$inst getGroup]
  }
}
puts "clock: [llength $gates] clock gates moved to their registers, $copies copies for parts further than 120 um"

# registers without a gate
# These are taken in groups of at most 8 within 120 um and get two buf_1 and a buf_4 in series, which
# stand in for a gate and its buffer, so that every sink of a tap has about the same time behind it.
# Groups by count alone left sparse registers 0.26 ns slews at the slow corner.
proc split_groups {iterms} {
  if {[llength $iterms] <= 8} { return [list $iterms] }
  set xs [lmap iterm $iterms { lindex [centre $iterm] 0 }]
  set ys [lmap iterm $iterms { lindex [centre $iterm] 1 }]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lmap pair [lsort -integer -index 1 [lmap iterm $iterms { list $iterm [lindex [centre $iterm] $axis] }]] { lindex $pair 0 }]
  set half [expr {[llength $sorted] / 2}]
  concat [split_groups [lrange $sorted 0 [expr {$half - 1}]]] [split_groups [lrange $sorted $half end]]
}
set head_master [[ord::get_db] findMaster sg13g2_buf_1]
set pairs 0
foreach net [list [[[block] findBTerm clk_core] getNet] [[[[block] findInst u_trk_clock_gate/u_cell] findITerm GCLK] getNet]] {
  set by_group {}
  foreach iterm [clock_loads $net] {
    if {![regexp {^sg13g2_s?df} [[[$iterm getInst] getMaster] getName]]} continue
    set group [[$iterm getInst] getGroup]
    dict lappend by_group [expr {$group eq "NULL" ? "" : [$group getName]}] $iterm
  }
  dict for {group_name iterms} $by_group {
    foreach members [concat {*}[lmap part [split_groups $iterms] { split_span $part [dbu 120.0] }]] {
      incr pairs
      set group [expr {$group_name eq "" ? "NULL" : [[block] findGroup $group_name]}]
      set leaf [leaf_buffer $leaf_master clock_pair_$pairs $net $members $group]
      set buffer [[tree_driver $leaf] getInst]
      set first [leaf_buffer $head_master clock_pair_${pairs}_second $net [list [$buffer findITerm A]] $group]
      leaf_buffer $head_master clock_pair_${pairs}_first $net [list [[[tree_driver $first] getInst] findITerm A]] $group
    }
  }
}
puts "clock: $pairs groups of registers without a gate behind three buffers"

source flow/cts_trunk.tcl

# sinks within two levels of a tap
# A tap drives at most 8 group buffers and each of them at most 8 sinks, so a tap of more than 64 sinks
# would need a third level, which is late by a whole buffer. The most loaded tap therefore passes one
# sink at a time to the nearest tap of its band with at least two fewer: the sink that the move takes
# least further from its tap, and of those the nearest to the new tap. The excess spreads from tap to
# tap by border sinks. Taken straight to the nearest tap with room it made groups of up to 870 um.
# A memory clock pin counts as 8 sinks, since it takes a tap output of its own that could drive a group,
# and it stays on its tap. Counted as one, a tap of 64 sinks with a memory had no output left for it.
set tap_capacity 64
proc sink_weight {iterm} {
  expr {[[[$iterm getInst] getMaster] isBlock] ? 8 : 1}
}
proc tap_distance {iterm tap} {
  lassign [centre $iterm] x y
  expr {abs($x - [dbu [lindex $tap 2]]) + abs($y - [dbu [lindex $tap 3]])}
}
foreach tap $taps {
  set tap_load([[lindex $tap 1] getName]) [tcl::mathop::+ 0 {*}[lmap iterm [clock_loads [lindex $tap 1]] { sink_weight $iterm }]]
}
set moved_sinks 0
while 1 {
  lassign [lindex [lsort -integer -decreasing -index 1 [lmap tap $taps { list $tap $tap_load([[lindex $tap 1] getName]) }]] 0] tap load
  if {$load <= $tap_capacity} break
  set nearest ""
  foreach other $taps {
    if {[lindex $other 0] ne [lindex $tap 0] || $tap_load([[lindex $other 1] getName]) >= $load - 1} continue
    set distance [expr {abs([lindex $other 2] - [lindex $tap 2]) + abs([lindex $other 3] - [lindex $tap 3])}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $other
      set nearest_distance $distance
    }
  }
  if {$nearest eq ""} break
  set best ""
  foreach iterm [clock_loads [lindex $tap 1]] {
    if {[sink_weight $iterm] > 1} continue
    set cost [list [expr {[tap_distance $iterm $nearest] - [tap_distance $iterm $tap]}] [tap_distance $iterm $nearest]]
    if {$best eq "" || [lindex $cost 0] < [lindex $best_cost 0] ||
        ([lindex $cost 0] == [lindex $best_cost 0] && [lindex $cost 1] < [lindex $best_cost 1])} {
      set best $iterm
      set best_cost $cost
    }
  }
  $best disconnect
  $best connect [lindex $nearest 1]
  incr tap_load([[lindex $tap 1] getName]) -1
  incr tap_load([[lindex $nearest 1] getName])
  incr moved_sinks
}
puts "clock: $moved_sinks sinks moved to a neighbouring tap, largest tap [tcl::mathfunc::max {*}[lmap tap $taps { set tap_load([[lindex $tap 1] getName]) }]] sinks"

# tap groups
# Each tap's sinks are split by place into 8 groups of nearly equal count, fewer only where a memory
# clock pin takes a tap output of its own, each behind a group buffer at its middle. As few groups as
# the limit allows spanned up to 300 um in the sparse frame band and arrived late however driven.
proc split_count {iterms count} {
  if {$count <= 1} { return [list $iterms] }
  set xs [lmap iterm $iterms { lindex [centre $iterm] 0 }]
  set ys [lmap iterm $iterms { lindex [centre $iterm] 1 }]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lmap pair [lsort -integer -index 1 [lmap iterm $iterms { list $iterm [lindex [centre $iterm] $axis] }]] { lindex $pair 0 }]
  set first [expr {$count / 2}]
  set cut [expr {round([llength $sorted] * double($first) / $count)}]
  concat [split_count [lrange $sorted 0 [expr {$cut - 1}]] $first] [split_count [lrange $sorted $cut end] [expr {$count - $first}]]
}
set group_master [[ord::get_db] findMaster sg13g2_buf_8]
set group_drivers 0
set memory_drivers 0
foreach net $tap_nets {
  set loads [clock_loads $net]
  if {[llength $loads] == 0} continue
  set memories [lmap iterm $loads { expr {[[[$iterm getInst] getMaster] isBlock] ? $iterm : [continue]} }]
  set others [lmap iterm $loads { expr {[[[$iterm getInst] getMaster] isBlock] ? [continue] : $iterm} }]
  if {([llength $others] + 7) / 8 + [llength $memories] > 8} {
    set others $loads
    set memories {}
  }
  set count [expr {max(([llength $others] + 7) / 8, min(8 - [llength $memories], [llength $others]))}]
  foreach members [split_count $others $count] {
    leaf_buffer $group_master clock_group_[incr group_drivers] $net $members [[[lindex $members 0] getInst] getGroup]
  }
  foreach iterm $memories {
    leaf_buffer $group_master clock_memory_[incr memory_drivers] $net [list $iterm] [[[tree_driver $net] getInst] getGroup]
  }
}
puts "clock: $memory_drivers memory clock pins behind a buffer of their own"
puts "clock: $group_drivers group buffers below the taps"

# The trunk nets are kept from repair. Its cells are not marked, since the power connection of every
# later stage refuses a marked cell.
foreach net $trunk_nets {
  if {![info exists tap_net([$net getName])]} { $net setDoNotTouch 1 }
}
detailed_placement

# builder, for clk_afe alone
# Given the tap nets, it put two inverters on some of them, a level that their neighbours lack.
clock_tree_synthesis -clk_nets clk_afe -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -max_skew 0.12 -no_insertion_delay
assign_domains
detailed_placement

# levels below the taps
# Every register lies exactly three cells below its tap (group buffer, then clock gate or two buffers
# in its stead, then leaf buffer). Each of these buffers takes the smallest size that drives its clock
# pins within the slew bound, first from the leaves up, so that a driver sees the inputs below it as
# they will stay, then from the taps down, since a smaller cell above gives a slower edge below. The
# bound of 0.15 ns at the slow corner keeps the typical corner well under sign-off's clock slew limit
# of 150 ps. Group buffers are held to 0.08 ns, because a weak group buffer's leaves, up to 300 um
# apart, arrived up to 0.2 ns apart once routed, against 0.1 ns on placement estimates. Arrivals are the latest of both corners with the constraints' derates, on placement
# estimates.
estimate_parasitics -placement
set_propagated_clock [all_clocks]
set driver_sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set slew_bound 0.15
set group_slew_bound 0.08

proc pin_of {iterm} {
  sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc registers_below {net} {
  set found {}
  foreach iterm [clock_loads $net] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_s?df} $master]} {
      lappend found $iterm
    } elseif {[regexp {^sg13g2_buf_} $master]} {
      lappend found {*}[registers_below [[$inst findITerm X] getNet]]
    } elseif {[regexp {^sg13g2_s?lgcp} $master]} {
      lappend found {*}[registers_below [[$inst findITerm GCLK] getNet]]
    }
  }
  return $found
}

proc mean_arrival {pins} {
  expr {[tcl::mathop::+ {*}[lmap pin $pins { get_property $pin arrival_max_rise }]] / double([llength $pins])}
}

proc worst_slew {pins} {
  tcl::mathfunc::max {*}[lmap pin $pins { get_property $pin slew_max_rise }]
}

proc smallest_size {inst bound} {
  set pins [lmap iterm [clock_loads [[$inst findITerm X] getNet]] { pin_of $iterm }]
  if {[llength $pins] == 0} return
  foreach master $::driver_sizes {
    replace_cell [$inst getName] $master
    if {[worst_slew $pins] <= $bound} break
  }
}

proc tree_of {inst} {
  expr {[in_trk $inst] ? "tracking" : "always-on"}
}

set levels [dict create group {} first {} second {} leaf {}]
foreach inst [[block] getInsts] {
  set name [$inst getName]
  if {[regexp {^clock_group_\d+$} $name]} {
    dict lappend levels group $inst
  } elseif {[regexp {^clock_pair_\d+_(first|second)$} $name -> step]} {
    dict lappend levels $step $inst
  } elseif {[regexp {^clock_(leaf|pair)_\d+$} $name]} {
    dict lappend levels leaf $inst
  }
}
foreach order {{leaf second first group} {group first second leaf}} {
  foreach level $order {
    set bound [expr {$level eq "group" ? $group_slew_bound : $slew_bound}]
    foreach inst [dict get $levels $level] { smallest_size $inst $bound }
  }
}
foreach level {group first second leaf} {
  set counts {}
  foreach inst [dict get $levels $level] { dict incr counts [string map {sg13g2_ ""} [[$inst getMaster] getName]] }
  puts "clock: $level cells at their smallest size: $counts"
}

# mean arrival of each leaf's registers, by tree
proc leaf_arrivals {} {
  set arrivals {}
  foreach inst [dict get $::levels leaf] {
    set registers [registers_below [[$inst findITerm X] getNet]]
    if {[llength $registers] == 0} continue
    dict lappend arrivals [tree_of [[lindex $registers 0] getInst]] [list $inst [mean_arrival [lmap iterm $registers { pin_of $iterm }]]]
  }
  return $arrivals
}
proc arrival_spread {arrivals} {
  set text {}
  dict for {tree leaves} $arrivals {
    set values [lsort -real [lmap leaf $leaves { lindex $leaf 1 }]]
    set count [llength $values]
    lappend text [format "%s %d leaves, %.3f / %.3f / %.3f / %.3f / %.3f ns" $tree $count [lindex $values 0] \
      [lindex $values [expr {$count / 10}]] [lindex $values [expr {$count / 2}]] \
      [lindex $values [expr {$count * 9 / 10}]] [lindex $values end]]
  }
  join $text "; "
}
estimate_parasitics -placement
set arrivals [leaf_arrivals]
puts "clock: leaf means (least / 10% / median / 90% / greatest) [arrival_spread $arrivals]"

# delay on early branches
# Each tree is balanced to the mean register arrival that three quarters of its leaves reach with the
# smallest drivers. The latest quarter would otherwise set the insertion delay, so each leaf later
# than 10 ps past the target takes larger sizes, its stand-ins first, until it comes within 10 ps, or
# else the size that brings it earliest. Every earlier branch is held back by buf_1 cells in series:
# first ahead of a group buffer, by a cell for each step that the latest register below it has in
# hand, then ahead of each leaf. A step is the delay that one cell measured ahead of the group buffers.
# Group buffers are not upsized here, because the placement estimates make a weak driver's long net
# slow: groups upsized here left their routed leaves up to 0.09 ns early. The ECO stage sizes them on
# the extracted wires.
set delay_master [[ord::get_db] findMaster sg13g2_buf_1]
set balance_quantile 0.75
set targets {}
dict for {tree leaves} $arrivals {
  set values [lsort -real [lmap leaf $leaves { lindex $leaf 1 }]]
  dict set targets $tree [lindex $values [expr {int([llength $values] * $balance_quantile)}]]
}
puts "clock: balance targets $targets"

# cells in turn take larger sizes until the measure comes within the limit, or else the least
proc speed_up {cells measure limit} {
  if {[{*}$measure] <= $limit} { return 0 }
  foreach cell $cells {
    set best [[$cell getMaster] getName]
    set best_value [{*}$measure]
    foreach master [lrange $::driver_sizes [expr {[lsearch $::driver_sizes $best] + 1}] end] {
      replace_cell [$cell getName] $master
      set value [{*}$measure]
      if {$value < $best_value} {
        set best $master
        set best_value $value
      }
      if {$value <= $limit} break
    }
    replace_cell [$cell getName] $best
    if {$best_value <= $limit} break
  }
  return 1
}
proc leaf_registers {inst} {
  lmap iterm [registers_below [[$inst findITerm X] getNet]] { pin_of $iterm }
}
set upsized 0
dict for {tree leaves} $arrivals {
  foreach leaf $leaves {
    set inst [lindex $leaf 0]
    set cells [list $inst]
    set stand_in [[block] findInst [$inst getName]_second]
    if {$stand_in ne "NULL"} { set cells [list $stand_in [[block] findInst [$inst getName]_first] $inst] }
    incr upsized [speed_up $cells [list mean_arrival [leaf_registers $inst]] [expr {[dict get $targets $tree] + 0.01}]]
  }
}
puts "clock: $upsized late leaves upsized"
puts "clock: leaf means after upsizing [arrival_spread [leaf_arrivals]]"

set delays 0
proc delay_ahead {iterm} {
  set inst [$iterm getInst]
  leaf_buffer $::delay_master clock_delay_[incr ::delays] [$iterm getNet] [list $iterm] [$inst getGroup]
}
proc latest_register {inst} {
  tcl::mathfunc::max {*}[lmap iterm [registers_below [[$inst findITerm X] getNet]] { get_property [pin_of $iterm] arrival_max_rise }]
}

set step ""
for {set round 1} {$round <= 8} {incr round} {
  set held {}
  foreach inst [dict get $levels group] {
    set registers [registers_below [[$inst findITerm X] getNet]]
    if {[llength $registers] == 0} continue
    set latest [latest_register $inst]
    set in_hand [expr {[dict get $targets [tree_of [[lindex $registers 0] getInst]]] - $latest}]
    if {$in_hand > ($step eq "" ? 0.2 : $step)} { lappend held [list $inst $latest] }
  }
  if {[llength $held] == 0} break
  foreach entry $held { delay_ahead [[lindex $entry 0] findITerm A] }
  estimate_parasitics -placement
  if {$step eq ""} {
    set steps [lsort -real [lmap entry $held { expr {[latest_register [lindex $entry 0]] - [lindex $entry 1]} }]]
    set step [lindex $steps [expr {[llength $steps] / 2}]]
    puts [format "clock: one buf_1 ahead of a group buffer holds it back %.3f ns" $step]
  }
  puts "clock: round $round, [llength $held] group buffers held back by one more cell"
}

# A leaf's own step differs from a group's, since the cell ahead of it changes the edge that it gets,
# so each round puts a cell ahead of every leaf that leads its target by more than 20 ps. The cell
# takes the size of buf_1, buf_2 or buf_4 that brings the leaf closest to the target, and is taken out
# again where none brings it closer than it was.
proc undo_delay {buffer} {
  set input [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm X] getNet]
  foreach iterm [clock_loads $output] {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
  incr ::taken_out
}
set taken_out 0
set settled {}
for {set round 1} {$round <= 6} {incr round} {
  set tried {}
  dict for {tree leaves} [leaf_arrivals] {
    foreach leaf $leaves {
      lassign $leaf inst mean
      set target [dict get $targets $tree]
      if {$target - $mean <= 0.02 || [dict exists $settled $inst]} continue
      delay_ahead [$inst findITerm A]
      lappend tried [list $inst [expr {$target - $mean}] [[tree_driver [[$inst findITerm A] getNet]] getInst] $target]
    }
  }
  if {[llength $tried] == 0} break
  estimate_parasitics -placement
  set undone 0
  foreach entry $tried {
    lassign $entry inst lead buffer target
    set registers [leaf_registers $inst]
    set best ""
    set best_error $lead
    foreach master {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4} {
      replace_cell [$buffer getName] $master
      set error [expr {abs([mean_arrival $registers] - $target)}]
      if {$error < $best_error - 0.002} {
        set best $master
        set best_error $error
      }
    }
    if {$best eq ""} {
      undo_delay $buffer
      dict set settled $inst 1
      incr undone
    } else {
      replace_cell [$buffer getName] $best
    }
  }
  if {$undone > 0} { estimate_parasitics -placement }
  puts "clock: round $round, [expr {[llength $tried] - $undone}] leaves held back by one more cell, $undone tried and taken out"
}
puts "clock: [expr {$delays - $taken_out}] delay cells ahead of early branches"
puts "clock: leaf means after balancing [arrival_spread [leaf_arrivals]]"
detailed_placement
# memory clocks ahead of their read registers
# A memory read leaves about 0.4 ns after its clock to output. Each memory clock pin therefore goes to
# the net on its way up to the tap whose edge leads the mean of its port's read registers by closest
# to 0.4 ns, where that net drives fewer than 8 pins.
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

proc late_arrival {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  sta::redirect_string_begin
  sta::report_arrival -scene slow -digits 4 [sta::find_pin $name]
  set text [sta::redirect_string_end]
  if {![regexp {\^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} { error "no clock arrival at $name" }
  return $late
}

# Each memory clock pin with a buffer of its own takes the size that brings it closest to 0.4 ns ahead.
proc size_for_arrival {inst target pins} {
  set clock_pins [lmap iterm [clock_loads [[$inst findITerm X] getNet]] { pin_of $iterm }]
  set best ""
  foreach master $::driver_sizes {
    replace_cell [$inst getName] $master
    if {[worst_slew $clock_pins] > $::slew_bound && $master ne [lindex $::driver_sizes end]} continue
    set error [expr {abs([mean_arrival $pins] - $target)}]
    if {$best eq "" || $error < $best_error} {
      set best $master
      set best_error $error
    }
  }
  replace_cell [$inst getName] $best
}
estimate_parasitics -placement
foreach inst [[block] getInsts] {
  if {![string match clock_memory_* [$inst getName]]} continue
  set pin [lindex [clock_loads [[$inst findITerm X] getNet]] 0]
  set port [string index [[$pin getMTerm] getName] 0]
  set readers {}
  foreach data [[$pin getInst] getITerms] {
    if {[string match ${port}_DOUT* [[$data getMTerm] getName]] && [$data getNet] ne "NULL"} {
      lappend readers {*}[read_registers [$data getNet] 0]
    }
  }
  if {[llength $readers] == 0} continue
  set readers [lmap iterm [lsort -unique $readers] { pin_of $iterm }]
  size_for_arrival $inst [expr {[mean_arrival $readers] - 0.4}] [list [pin_of $pin]]

  # A pin that still leads by less than 0.37 ns with its best size is taken onto the tap net, one
  # buffer earlier, where that leads by at most 0.45 ns, because the lead moved by up to 60 ps from
  # here to the routed block: a lead of 0.35 ns ended under 0.3, and one of 0.48 over 0.5.
  set lead [expr {[mean_arrival $readers] - [get_property [pin_of $pin] arrival_max_rise]}]
  set name [[$pin getInst] getName]/[[$pin getMTerm] getName]
  if {$lead < 0.37} {
    set tap [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    $pin disconnect
    $pin connect $tap
    estimate_parasitics -placement
    set tap_lead [expr {[mean_arrival $readers] - [get_property [pin_of $pin] arrival_max_rise]}]
    if {$tap_lead <= 0.45} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      puts [format "clock: %s on its tap, lead %.3f ns, %.3f ns with a buffer" $name $tap_lead $lead]
    } else {
      $pin disconnect
      $pin connect $output
      estimate_parasitics -placement
      puts [format "clock: %s kept behind its buffer, lead %.3f ns, %.3f ns on the tap" $name $lead $tap_lead]
    }
  } else {
    puts [format "clock: %s lead %.3f ns" $name $lead]
  }
}
detailed_placement

estimate_parasitics -placement
set early 0
foreach memory [[block] getInsts] {
  if {![[$memory getMaster] isBlock]} continue
  foreach pin [$memory getITerms] {
    if {[[$pin getMTerm] getName] ni {A_CLK B_CLK} || [$pin getNet] eq "NULL"} continue
    set port [string index [[$pin getMTerm] getName] 0]
    set readers {}
    foreach data [$memory getITerms] {
      if {[string match ${port}_DOUT* [[$data getMTerm] getName]] && [$data getNet] ne "NULL"} {
        lappend readers {*}[read_registers [$data getNet] 0]
      }
    }
    if {[llength $readers] == 0} continue
    set target [expr {[tcl::mathop::+ {*}[lmap reader [lsort -unique $readers] { late_arrival $reader }]] / [llength [lsort -unique $readers]] - 0.4}]
    set net [$pin getNet]
    set best $net
    set best_error [expr {abs([late_arrival $pin] - $target)}]
    while {![info exists tap_net([$net getName])]} {
      set driver [tree_driver $net]
      if {$driver eq "" || ![regexp {^sg13g2_buf_} [[[$driver getInst] getMaster] getName]]} break
      set net [[[$driver getInst] findITerm A] getNet]
      set up [tree_driver $net]
      if {$up eq "" || [llength [clock_loads $net]] >= 8} continue
      set error [expr {abs([late_arrival $up] - $target)}]
      if {$error < $best_error} {
        set best $net
        set best_error $error
      }
    }
    if {$best ne [$pin getNet]} {
      $pin disconnect
      $pin connect $best
      incr early
    }
  }
}
puts "clock: $early memory clock pins moved up their tree"

# The port budgets count from the mean arrival at the port registers, which the constraints take from
# the tree once it is built.
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# repair against the tree
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.0
assign_domains
detailed_placement

# hold
# SRAM inputs get 0.1 ns more hold margin than the registers, as pin uncertainty on the memories'
# clock pins for this repair only, because their hold grows steeply with slew and the extracted
# wires come later.
set sram_clocks [get_pins -of_objects [get_cells -hierarchical * -filter "ref_name =~ RM_IHPSG13_*"] -filter "name =~ *_CLK"]
set_clock_uncertainty -hold 0.15 $sram_clocks
estimate_parasitics -placement
repair_timing -hold -hold_margin 0.03
unset_clock_uncertainty -hold $sram_clocks
assign_domains
detailed_placement
connect_supplies
check_placement

source flow/cts_spares.tcl

# reports
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_clock_skew -digits 3
report_check_types -max_fanout -max_slew -max_capacitance -violators
report_checks -path_delay max -group_path_count 10 -digits 3
report_checks -path_delay min -group_path_count 5 -digits 3
report_checks -path_delay min -to [get_pins -of_objects [get_cells -hierarchical * -filter "ref_name =~ RM_IHPSG13_*"] -filter "direction == input"] -digits 3
report_design_area
report_checks -path_delay max -from [get_cells -hierarchical * -filter "ref_name =~ RM_IHPSG13_*"] -digits 3 -format full_clock_expanded

save_stage cts
