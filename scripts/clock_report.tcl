set database [expr {[info exists ::env(CLOCK_DB)] ? $::env(CLOCK_DB) : ""}]
if {$database eq "" || ![file exists $database]} {
  puts "CLOCKS FAIL: no database to read ('$database')"
  exit 1
}
set skew_limit [expr {[info exists ::env(CLOCK_SKEW_LIMIT)] ? $::env(CLOCK_SKEW_LIMIT) : 0.150}]
set trees {always-on tracking clk_afe}
set insertion_limits {always-on 2.82 tracking 2.82 clk_afe 1.5}
if {[info exists ::env(CLOCK_INSERTION_LIMIT)]} {
  foreach tree $trees { dict set insertion_limits $tree $::env(CLOCK_INSERTION_LIMIT) }
}
set lead_low [expr {[info exists ::env(CLOCK_LEAD_LOW)] ? $::env(CLOCK_LEAD_LOW) : 0.3}]
set lead_high [expr {[info exists ::env(CLOCK_LEAD_HIGH)] ? $::env(CLOCK_LEAD_HIGH) : 0.5}]
set corners {slow fast}

# design and timing
source flow/setup.tcl
read_db $database
set ::clock_tree_built 1
read_sdc constraints/func.sdc

# The tree is judged by its nominal delays at each corner, so the OCV derates of the constraints are
# taken off again.
unset_timing_derate
set_parasitics
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  read_parasitics $::env(CLOCK_SPEF)
} else {
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]

# clock pins by kind
set registers {}
set memories {}
set gates {}
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] in {A_CLK B_CLK} && [$iterm getNet] ne "NULL"} {
        lappend memories $iterm
      }
    }
  } elseif {[regexp {^sg13g2_s?df} [$master getName]]} {
    lappend registers [$inst findITerm CLK]
  } elseif {[regexp {^sg13g2_s?lgcp} [$master getName]]} {
    lappend gates [$inst findITerm CLK]
  }
}
set timer_registers [llength [all_registers -edge_triggered -clock_pins]]
if {$timer_registers != [llength $registers] + [llength $memories]} {
  puts "CLOCKS FAIL: the timer finds $timer_registers register clock pins, the script [llength $registers] flops and [llength $memories] memory clock pins"
  exit 1
}

# tree of each clock pin
# Each net is traced up to its clock port once: the result holds the tree, the buffers and inverters
# above it, and the clock gates passed.
proc trace {net} {
  global traced cells
  set id [$net getId]
  if {[info exists traced($id)]} { return $traced($id) }

  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} continue
    switch [$bterm getName] {
      clk_core { return [set traced($id) {always-on 0 0 0}] }
      clk_afe { return [set traced($id) {clk_afe 0 0 0}] }
      default { error "clock net [$net getName] comes from port [$bterm getName]" }
    }
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  if {$driver eq ""} { error "clock net [$net getName] has no driver" }

  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[regexp {^sg13g2_(buf|inv)_} $master]} {
    lassign [trace [[$inst findITerm A] getNet]] tree levels passed below
    set result [list $tree [expr {$levels + 1}] $passed [expr {$below + 1}]]
  } elseif {[regexp {^sg13g2_s?lgcp} $master]} {
    lassign [trace [[$inst findITerm CLK] getNet]] tree levels passed
    if {[string match u_trk_clock_gate/* [plain_name $inst]]} {
      if {$tree ne "always-on"} { error "the domain clock gate is clocked from $tree" }
      set tree tracking
    }
    set result [list $tree $levels [expr {$passed + 1}] 0]
  } else {
    error "clock net [$net getName] is driven by [plain_name $inst] ($master)"
  }
  dict incr cells([lindex $result 0]) $master
  return [set traced($id) $result]
}
foreach tree $trees { set cells($tree) {} }

# late arrival of the rising clock edge at one pin
proc arrival {iterm corner} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  sta::redirect_string_begin
  sta::report_arrival -scene $corner -digits 4 [sta::find_pin $name]
  set text [sta::redirect_string_end]
  set found {}
  foreach line [split [string trim $text] \n] {
    if {[regexp {^\((\S+) \^\) r ([-0-9.]+):([-0-9.]+) } $line -> clock early late]} {
      lappend found $clock $late
    } elseif {[regexp {^\[INFO [A-Z]+-[0-9]+\] } $line]} {
      puts $line
    } elseif {![regexp {^\(\S+ [\^v]\) r ---:---} $line]} {
      error "unread arrival line at [plain_name [$iterm getInst]]: $line"
    }
  }
  if {[llength $found] != 2} { error "[plain_name [$iterm getInst]] has no single clock arrival at $corner ($text)" }
  return $found
}

proc tree_clock {tree} {
  expr {$tree eq "clk_afe" ? "clk_afe" : "clk_core"}
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# registers by tree
# A register of the tracking domain must hang on the tracking tree, and every other register off it.
set misplaced {}
foreach tree $trees { set sinks($tree) {} }
foreach iterm $registers {
  lassign [trace [$iterm getNet]] tree levels passed below
  lappend sinks($tree) $iterm
  lappend depth($tree) $levels
  lappend gated($tree) $passed
  if {$passed > ($tree eq "tracking")} { lappend under_gate($tree) $below }
  set name [plain_name [$iterm getInst]]
  if {[string match u_trk/* $name] != ($tree eq "tracking")} {
    lappend misplaced "$name on $tree"
  }
}
foreach iterm $memories {
  lappend memory_sinks([lindex [trace [$iterm getNet]] 0]) $iterm
}
foreach iterm $gates {
  if {[string match u_trk_clock_gate/* [plain_name [$iterm getInst]]]} {
    set domain_gate $iterm
    continue
  }
  lappend gate_sinks([lindex [trace [$iterm getNet]] 0]) $iterm
}

# arrivals
set failures {}
foreach tree $trees {
  if {[llength $sinks($tree)] == 0} {
    lappend failures "no registers on $tree"
    continue
  }
  foreach corner $corners {
    set values {}
    foreach iterm $sinks($tree) {
      lassign [arrival $iterm $corner] clock late
      if {$clock ne [tree_clock $tree]} { error "[plain_name [$iterm getInst]] on $tree is clocked by $clock" }
      lappend values [list $late [plain_name [$iterm getInst]]]
    }
    set values [lsort -real -index 0 $values]
    lassign [lindex $values 0] low($tree,$corner) earliest($tree,$corner)
    lassign [lindex $values end] high($tree,$corner) latest($tree,$corner)
    set average($tree,$corner) [mean [lmap value $values { lindex $value 0 }]]
  }
}

# read registers of each memory port
# A port's read registers are those whose D pin its DOUT pins reach, directly or through buffers and
# inverters.
proc read_registers {net depth} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_s?df} $master] && [[$iterm getMTerm] getName] eq "D"} {
      lappend found [$inst findITerm CLK]
    } elseif {[regexp {^sg13g2_(buf|inv)_} $master] && $depth < 4} {
      set out [[$inst findITerm [expr {[string match sg13g2_buf* $master] ? "X" : "Y"}]] getNet]
      if {$out ne "NULL"} { lappend found {*}[read_registers $out [expr {$depth + 1}]] }
    }
  }
  return $found
}
foreach iterm $memories {
  set port [string index [[$iterm getMTerm] getName] 0]
  set readers {}
  foreach pin [[$iterm getInst] getITerms] {
    if {[string match ${port}_DOUT* [[$pin getMTerm] getName]] && [$pin getNet] ne "NULL"} {
      lappend readers {*}[read_registers [$pin getNet] 0]
    }
  }
  set memory_readers($iterm) [lsort -unique $readers]
}

# tree table
puts ""
puts [format "%-10s %-5s %9s %8s %8s %8s %8s %9s %11s" tree corner registers min mean max skew insertion "memory lead"]
foreach tree $trees {
  if {[llength $sinks($tree)] == 0} {
    puts [format "%-10s %-5s %9d" $tree - 0]
    continue
  }
  foreach corner $corners {
    set skew [expr {$high($tree,$corner) - $low($tree,$corner)}]
    set lead -
    if {[info exists memory_sinks($tree)]} {
      set leads {}
      foreach iterm $memory_sinks($tree) {
        set pin [plain_name [$iterm getInst]]/[[$iterm getMTerm] getName]
        set memory_lead($pin,$corner) -
        if {[llength $memory_readers($iterm)] == 0} continue
        lassign [arrival $iterm $corner] clock late
        set readers [mean [lmap reader $memory_readers($iterm) { lindex [arrival $reader $corner] 1 }]]
        set memory_lead($pin,$corner) [expr {$readers - $late}]
        lappend leads $memory_lead($pin,$corner)
        if {$corner eq "slow" && ($memory_lead($pin,$corner) < $lead_low || $memory_lead($pin,$corner) > $lead_high)} {
          lappend lead_misses [format "%s %.3f" $pin $memory_lead($pin,$corner)]
        }
      }
      if {[llength $leads] > 0} {
        set leads [lsort -real $leads]
        set lead [format "%.3f..%.3f" [lindex $leads 0] [lindex $leads end]]
      }
    }
    puts [format "%-10s %-5s %9d %8.3f %8.3f %8.3f %8.3f %9.3f %11s" $tree $corner [llength $sinks($tree)] \
      $low($tree,$corner) $average($tree,$corner) $high($tree,$corner) $skew $high($tree,$corner) $lead]
    if {$skew > $skew_limit} {
      lappend failures [format "skew %s %s %.3f ns over %.3f" $tree $corner $skew $skew_limit]
    }
    set insertion_limit [dict get $insertion_limits $tree]
    if {$high($tree,$corner) > $insertion_limit} {
      lappend failures [format "insertion %s %s %.3f ns over %.3f" $tree $corner $high($tree,$corner) $insertion_limit]
    }
  }
}
puts "arrivals in ns from the clock port, late, without derates"
puts "memory lead is the mean arrival at a memory port's own read registers less that at its clock pin"
if {[info exists lead_misses]} {
  lappend failures "[llength $lead_misses] memory clock leads outside $lead_low to $lead_high ns at slow ([lindex $lead_misses 0])"
}

# memory clock pins
puts ""
puts [format "%-60s %-10s %8s %7s %7s" "memory clock pin" tree "readers" slow fast]
foreach tree $trees {
  if {![info exists memory_sinks($tree)] || [llength $sinks($tree)] == 0} continue
  foreach iterm $memory_sinks($tree) {
    set pin [plain_name [$iterm getInst]]/[[$iterm getMTerm] getName]
    set row [list $pin $tree [llength $memory_readers($iterm)]]
    foreach corner $corners {
      lappend row [expr {$memory_lead($pin,$corner) eq "-" ? "-" : [format %.3f $memory_lead($pin,$corner)]}]
    }
    puts [format "%-60s %-10s %8d %7s %7s" {*}$row]
  }
}
puts "memory leads are held to $lead_low to $lead_high ns at the slow corner; a port without read registers shows -"

# structure
puts ""
puts [format "%-10s %7s %7s %7s %9s %9s %9s %21s" tree buffers inverters gates levels "gates on" "under gate" "gate clock pins slow"]
foreach tree $trees {
  set buffers 0
  set inverters 0
  foreach {master count} $cells($tree) {
    if {[string match sg13g2_buf* $master]} { incr buffers $count }
    if {[string match sg13g2_inv* $master]} { incr inverters $count }
  }
  set gate_count [expr {[info exists gate_sinks($tree)] ? [llength $gate_sinks($tree)] : 0}]
  set levels -
  set passed -
  set below -
  if {[info exists under_gate($tree)]} {
    set below "[tcl::mathfunc::min {*}$under_gate($tree)] to [tcl::mathfunc::max {*}$under_gate($tree)]"
  }
  if {[llength $sinks($tree)] > 0} {
    set levels "[tcl::mathfunc::min {*}$depth($tree)] to [tcl::mathfunc::max {*}$depth($tree)]"
    set passed "[tcl::mathfunc::min {*}$gated($tree)] to [tcl::mathfunc::max {*}$gated($tree)]"
  }
  set gate_arrival -
  if {$gate_count > 0} {
    set values [lsort -real [lmap iterm $gate_sinks($tree) { lindex [arrival $iterm slow] 1 }]]
    set gate_arrival [format "%.3f/%.3f/%.3f" [lindex $values 0] [mean $values] [lindex $values end]]
  }
  puts [format "%-10s %7d %7d %7d %9s %9s %9s %21s" $tree $buffers $inverters $gate_count $levels $passed $below $gate_arrival]
}
foreach tree $trees {
  set sizes {}
  foreach master [lsort [dict keys $cells($tree)]] {
    lappend sizes "[string map {sg13g2_ ""} $master] [dict get $cells($tree) $master]"
  }
  puts "$tree cells: [join $sizes {, }]"
}
if {[info exists domain_gate]} {
  puts [format "domain clock gate clock pin: %.3f ns slow, %.3f ns fast" \
    [lindex [arrival $domain_gate slow] 1] [lindex [arrival $domain_gate fast] 1]]
} else {
  lappend failures "no domain clock gate u_trk_clock_gate"
}
puts "levels count buffers and inverters from the port to a register, under gate those below an inferred clock gate"
puts "gates on counts the clock gates passed, the domain gate included"
foreach tree $trees {
  if {[llength $sinks($tree)] == 0} continue
  puts [format "%s slow: earliest %s %.3f, latest %s %.3f" $tree \
    $earliest($tree,slow) $low($tree,slow) $latest($tree,slow) $high($tree,slow)]
}

# levels below the taps
# A tap is the last net above a register that is open to repair: the trunk nets above it are kept from
# repair. Each stage's delay runs from its input to the next stage's input, or to the register.
proc input_of {inst} {
  foreach pin {A CLK} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL"} { return $iterm }
  }
  return ""
}

proc stages_below_tap {iterm} {
  set stages {}
  set net [$iterm getNet]
  while 1 {
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver [$other getInst] }
    }
    if {$driver eq ""} { return {} }
    set input [input_of $driver]
    if {$input eq "" || [$input getNet] eq "NULL"} { return {} }
    if {[[$input getNet] isDoNotTouch]} { return $stages }
    set stages [linsert $stages 0 $input]
    set net [$input getNet]
  }
}

# late arrival at a pin of the rising clock edge at the port, which is a falling one past an inverter
proc edge_arrival {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  sta::redirect_string_begin
  sta::report_arrival -scene slow -digits 4 [sta::find_pin $name]
  set text [sta::redirect_string_end]
  set found {}
  foreach line [split [string trim $text] \n] {
    if {[regexp {^\(\S+ \^\) r (?:---|[-0-9.]+):(---|[-0-9.]+) f (?:---|[-0-9.]+):(---|[-0-9.]+)$} $line -> rise fall]} {
      lappend found [expr {$rise ne "---" ? $rise : $fall}]
    } elseif {![regexp {^\(\S+ v\) r } $line] && ![regexp {^\[INFO [A-Z]+-[0-9]+\] } $line]} {
      error "unread arrival line at [plain_name [$iterm getInst]]: $line"
    }
  }
  if {[llength $found] != 1 || [lindex $found 0] eq "---"} { error "no single arrival at $name ($text)" }
  return [lindex $found 0]
}

proc spread {values} {
  set values [lsort -real $values]
  format "%.3f/%.3f/%.3f" [lindex $values 0] [mean $values] [lindex $values end]
}

puts ""
puts [format "%-10s %5s %9s %19s %19s %19s %19s %19s" tree cells registers "tap" "first cell" "middle" "last cell" "below tap"]
foreach tree {always-on tracking} {
  array unset by_levels
  foreach iterm $sinks($tree) {
    set stages [stages_below_tap $iterm]
    if {[llength $stages] == 0} continue
    set times [lmap stage $stages { edge_arrival $stage }]
    lappend times [lindex [arrival $iterm slow] 1]
    lappend by_levels([llength $stages]) $times
  }
  foreach levels [lsort -integer [array names by_levels]] {
    set rows $by_levels($levels)
    set columns [list [spread [lmap row $rows { lindex $row 0 }]]]
    lappend columns [spread [lmap row $rows { expr {[lindex $row 1] - [lindex $row 0]} }]]
    if {$levels > 2} {
      lappend columns [spread [lmap row $rows { expr {[lindex $row end-1] - [lindex $row 1]} }]]
    } else {
      lappend columns -
    }
    lappend columns [spread [lmap row $rows { expr {[lindex $row end] - [lindex $row end-1]} }]]
    lappend columns [spread [lmap row $rows { expr {[lindex $row end] - [lindex $row 0]} }]]
    puts [format "%-10s %5d %9d %19s %19s %19s %19s %19s" $tree $levels [llength $rows] {*}$columns]
  }
}
puts "cells from the tap to a register, and at the slow corner in ns (min/mean/max) the arrival at the first"
puts "pin below the tap, the delay of the first cell, of those in the middle and of the last to the register,"
puts "and of all of them"

# result
if {[llength $misplaced] > 0} {
  lappend failures "[llength $misplaced] registers on the wrong tree ([lindex $misplaced 0])"
}
puts ""
if {[llength $failures] > 0} {
  puts "CLOCKS FAIL: [join $failures {; }]"
  exit 1
}
puts "CLOCKS PASS"
