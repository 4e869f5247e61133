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

# tap clusters
# Every sink of a tap is a gate, a buffer or a memory, and the builder adds nothing in front of sinks
# that drive trees of their own, so a tap would drive them all. They are split by place into groups of
# at most 8, each behind a buf_8 at its middle.
set group_master [[ord::get_db] findMaster sg13g2_buf_8]
set group_drivers 0
proc drive_groups {net} {
  set loads [clock_loads $net]
  if {[llength $loads] == 0} return
  foreach members [split_groups $loads] {
    leaf_buffer $::group_master clock_group_[incr ::group_drivers] $net $members [[[lindex $members 0] getInst] getGroup]
  }
  if {[llength [clock_loads $net]] > 8} { drive_groups $net }
}
foreach net $tap_nets { drive_groups $net }
puts "clock: $group_drivers group buffers below the taps"

# The trunk nets are kept from repair. Its cells are not marked, since the power connection of every
# later stage refuses a marked cell.
foreach net $trunk_nets {
  if {![info exists tap_net([$net getName])]} { $net setDoNotTouch 1 }
}
detailed_placement

# builder
# It is given the tap nets too but adds nothing below them, since every sink there drives a tree of its
# own. It builds the clk_afe tree.
clock_tree_synthesis -clk_nets [concat [lmap net $tap_nets { $net getName }] clk_afe] \
  -sink_clustering_size 8 -sink_clustering_max_diameter 60 -max_skew 0.12 -no_insertion_delay
assign_domains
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
