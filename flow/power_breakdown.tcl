source flow/views_power.tcl

proc milliwatts {value} { format %.3f [expr {$value * 1e3}] }
proc plain_name {object} { string map {\\ ""} [$object getName] }
proc lookup {dictionary args} {
  set default [lindex $args end]
  set keys [lrange $args 0 end-1]
  expr {[dict exists $dictionary {*}$keys] ? [dict get $dictionary {*}$keys] : $default}
}

# supply of each cell
# A cell belongs to the domain whose supply net its power pin is on.
set domain_of {}
foreach net [[block] getNets] {
  if {[$net getSigType] ne "POWER"} continue
  foreach iterm [$net getITerms] { dict set domain_of [$iterm getInst] [$net getName] }
}

# clock network by query
# Each clock net is followed down from its port through buffers, inverters and clock gates. Cells on
# the way get their tree (always-on, tracking below the domain gate, or clk_afe) and their level, the
# level of a buffer coming from the name that the clock stage gave it.
set trunk_pattern {^(clock_pin|trk_clock_root|trk_common_\d+|trk_label\S*|trk_frame\S*|aon_common_\d+|aon[ab]\S*)$}
proc buffer_level {inst} {
  set name [plain_name $inst]
  if {[regexp $::trunk_pattern $name]} {
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
      set load [$iterm getInst]
      if {[$iterm isInputSignal] && ([regexp $::trunk_pattern [plain_name $load]] || [string match u_trk_clock_gate/* [plain_name $load]])} { return trunk }
    }
    return tap
  }
  if {[regexp {^clock_group_\d+$} $name]} { return group }
  if {[regexp {^clock_memory_\d+$} $name]} { return memory_buffer }
  if {[regexp {^clock_delay_\d+$} $name]} { return delay }
  if {[regexp {^clock_pair_\d+_(first|second)$} $name]} { return stand_in }
  if {[regexp {^clock_(leaf|pair)_\d+$} $name]} { return leaf }
  return other_buffer
}

set level_of {}
set tree_of {}
set gates {}
set pending {}
foreach port {clk_core clk_afe} {
  lappend pending [list [[[block] findBTerm $port] getNet] [expr {$port eq "clk_afe" ? "clk_afe" : "always-on"}] 0]
}
while {[llength $pending]} {
  lassign [lindex $pending end] net tree gated
  set pending [lrange $pending 0 end-1]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[dict exists $level_of $inst]} continue
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[regexp {^sg13g2_(buf|inv)_} $master]} {
      dict set level_of $inst [buffer_level $inst]
      set output [$inst findITerm [expr {[string match sg13g2_buf* $master] ? "X" : "Y"}]]
      lappend pending [list [$output getNet] $tree $gated]
    } elseif {[regexp {^sg13g2_s?lgcp} $master] && $pin eq "CLK"} {
      set below $tree
      if {[string match u_trk_clock_gate/* [plain_name $inst]]} {
        dict set level_of $inst domain_gate
        set below tracking
        lappend pending [list [[$inst findITerm GCLK] getNet] $below 0]
      } else {
        dict set level_of $inst gate
        lappend gates [list $inst $tree]
        lappend pending [list [[$inst findITerm GCLK] getNet] $below 1]
      }
    } elseif {[regexp {^sg13g2_s?df} $master] && $pin eq "CLK"} {
      dict set level_of $inst [expr {$gated ? "gated_register" : "register"}]
    } elseif {[[$inst getMaster] isBlock] && $pin in {A_CLK B_CLK}} {
      dict set level_of $inst memory
    } else {
      error "power: clock net [$net getName] reaches [plain_name $inst]/$pin ($master)"
    }
    dict set tree_of $inst [expr {[dict get $level_of $inst] eq "domain_gate" ? "tracking" : $tree}]
  }
}

# cells by class and supply
# Registers and memories are listed apart, since their clock pins' share is found below.
set members {}
foreach inst [sta::network_leaf_instances] {
  set db [sta::sta_to_db_inst $inst]
  dict set timer_inst $db $inst
  set domain [lookup $domain_of $db none]
  set level [lookup $level_of $db logic]
  switch $level {
    register - gated_register - memory { set key [list [dict get $tree_of $db] $level] }
    logic {
      set master [[$db getMaster] getName]
      set key [expr {[regexp {^sg13g2_s?df} $master] ? "registers, unclocked" : ([[$db getMaster] isBlock] ? "memories, unclocked" : "logic")}]
    }
    default { set key [list [dict get $tree_of $db] $level] }
  }
  dict lappend members $key $domain $inst
}

# power of a list of cells, summed from the timer's report of each
proc cells_power {insts} {
  set sum {0.0 0.0 0.0}
  if {[llength $insts] == 0} { return $sum }
  sta::redirect_string_begin
  report_power -instances $insts -digits 6
  set text [sta::redirect_string_end]
  set rows 0
  foreach line [split $text \n] {
    if {[regexp {^\s*([-0-9.e+]+)\s+([-0-9.e+]+)\s+([-0-9.e+]+)\s+([-0-9.e+]+)\s+\S} $line -> internal switching leakage]} {
      set sum [lmap total $sum value [list $internal $switching $leakage] { expr {$total + $value} }]
      incr rows
    }
  }
  if {$rows != [llength $insts]} { error "power: [llength $insts] cells asked for, $rows read from the report" }
  return $sum
}

set sums {}
proc add {key domain values} {
  foreach part {internal switching leakage} value $values {
    dict set ::sums $key $domain $part [expr {[lookup $::sums $key $domain $part 0.0] + $value}]
  }
}
proc count {key domain cells} {
  dict set ::sums $key $domain cells [expr {[lookup $::sums $key $domain cells 0] + $cells}]
}
dict for {key list} $members {
  set by_domain {}
  foreach {domain inst} $list { dict lappend by_domain $domain $inst }
  dict for {domain insts} $by_domain {
    set power [cells_power $insts]
    count $key $domain [llength $insts]
    if {[lindex $key 1] in {register gated_register memory}} {
      set whole([list $key $domain]) $power
    } else {
      add $key $domain $power
    }
  }
}

# clock pin share of registers and memories
# Every other pin of each register and memory is given no transitions, and what internal power is left
# is its clock pins'. The rest of its internal power, and all its switching and leakage, count as data.
# The duties are all read before any is set, since each setting makes the timer propagate activity
# again on the next read.
set quiet {}
dict for {key list} $members {
  if {[lindex $key 1] ni {register gated_register memory}} continue
  foreach {domain inst} $list {
    foreach pin [get_pins -of_objects $inst] {
      if {[get_property $pin direction] ni {input output}} continue
      if {[get_property $pin lib_pin_name] in {CLK A_CLK B_CLK}} continue
      lappend quiet $pin [lindex [get_property $pin activity] 1]
    }
  }
}
foreach {pin duty} $quiet {
  set_power_activity -pins $pin -density 0 -duty $duty
}
foreach {kind rest clock_level} {register "registers, data" register_clock gated_register "registers, data"
    gated_register_clock memory "memories, rest" memory_clock} {
  dict for {key list} $members {
    if {[lindex $key 1] ne $kind} continue
    set by_domain {}
    foreach {domain inst} $list { dict lappend by_domain $domain $inst }
    dict for {domain insts} $by_domain {
      lassign $whole([list $key $domain]) internal switching leakage
      set clock [lindex [cells_power $insts] 0]
      add [list [lindex $key 0] $clock_level] $domain [list $clock 0.0 0.0]
      count [list [lindex $key 0] $clock_level] $domain [llength $insts]
      add $rest $domain [list [expr {$internal - $clock}] $switching $leakage]
      count $rest $domain [llength $insts]
    }
  }
}

# table by domain and level
set domains {VDD VDDT}
set level_names {
  domain_gate "domain gate" trunk "trunk and repeaters" tap taps group "group buffers"
  gate "clock gates" stand_in "gate stand-ins" leaf "leaf buffers" delay "delay buffers" memory_buffer "memory buffers"
  other_buffer "other clock buffers" register_clock "register clock pins, ungated"
  gated_register_clock "register clock pins, gated" memory_clock "memory clock pins"
}
proc row {label key} {
  set values {}
  set total 0.0
  foreach domain $::domains {
    set value 0.0
    foreach part {internal switching leakage} { set value [expr {$value + [lookup $::sums $key $domain $part 0.0]}] }
    lappend values [milliwatts $value]
    set total [expr {$total + $value}]
  }
  set parts {}
  set cells 0
  foreach part {internal switching leakage} {
    set value 0.0
    dict for {domain figures} [lookup $::sums $key {}] {
      set value [expr {$value + [lookup $figures $part 0.0]}]
    }
    lappend parts [milliwatts $value]
  }
  dict for {domain figures} [lookup $::sums $key {}] { incr cells [lookup $figures cells 0] }
  puts [format "breakdown: %-36s %7d %9s %9s %9s %9s %9s %9s" $label $cells {*}$values [milliwatts $total] {*}$parts]
  return $total
}
foreach key [dict keys $sums] {
  foreach domain [dict keys [dict get $sums $key]] {
    if {$domain ni $domains} { error "power: cells of [list $key] on supply $domain" }
  }
}
puts ""
puts [format "breakdown: %-36s %7s %9s %9s %9s %9s %9s %9s" "power at $corner, mW" cells VDD VDDT total internal switching leakage]
set sum 0.0
foreach tree {always-on tracking clk_afe} {
  set tree_total 0.0
  foreach {level label} $level_names {
    if {![dict exists $sums [list $tree $level]]} continue
    set tree_total [expr {$tree_total + [row "$tree $label" [list $tree $level]]}]
  }
  puts [format "breakdown: %-36s %7s %9s %9s %9s" "$tree tree" "" "" "" [milliwatts $tree_total]]
  set sum [expr {$sum + $tree_total}]
}
foreach key {"registers, data" "registers, unclocked" "memories, rest" "memories, unclocked" logic} {
  if {[dict exists $sums $key]} { set sum [expr {$sum + [row $key $key]}] }
}
foreach domain $domains {
  set value 0.0
  dict for {key figures} $sums {
    foreach part {internal switching leakage} { set value [expr {$value + [lookup $figures $domain $part 0.0]}] }
  }
  puts [format "breakdown: domain %-29s %7s %9s" $domain "" [milliwatts $value]]
}
puts [format "breakdown: %-36s %7s %9s" total "" [milliwatts $sum]]

# open share of each clock gate
# A gate is open for the share of clock edges that pass it, the toggle density of its output over its
# input's. The per-gate list goes to a file beside the views.
proc activity {gate} {
  set found {}
  foreach pin [get_pins -of_objects [dict get $::timer_inst $gate]] {
    dict set found [get_property $pin lib_pin_name] [get_property $pin activity]
  }
  set input [lindex [dict get $found CLK] 0]
  list [expr {$input > 0 ? [lindex [dict get $found GCLK] 0] / $input : 0.0}] [lindex [dict get $found GATE] 1]
}
set domain_gate ""
dict for {inst level} $level_of {
  if {$level eq "domain_gate"} { set domain_gate $inst }
}
if {$domain_gate eq ""} { error "power: no domain gate on the clk_core tree" }
puts ""
puts [format "breakdown: domain gate open %.4f of the clock edges, enable duty %.4f" {*}[activity $domain_gate]]
proc registers_below {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[lookup $::level_of $inst ""] in {register gated_register}} {
      incr count
    } elseif {[regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
      incr count [registers_below [[$inst findITerm X] getNet]]
    }
  }
  return $count
}
set listing [open $views/power_gates_$corner.txt w]
puts $listing "gate\ttree\tregisters\topen\tenable_duty"
set shares {}
foreach entry $gates {
  lassign $entry gate tree
  lassign [activity $gate] open duty
  set sinks [registers_below [[$gate findITerm GCLK] getNet]]
  puts $listing [join [list [plain_name $gate] $tree $sinks [format %.5f $open] [format %.5f $duty]] \t]
  dict lappend shares $tree $open
}
close $listing
set bins {0.001 0.01 0.05 0.1 0.25 0.5 1.01}
puts [format "breakdown: %-10s %6s %8s %8s %8s %8s %8s %8s %8s %8s %8s" "gates open" count "<0.1%" "<1%" "<5%" "<10%" "<25%" "<50%" "<=100%" median mean]
dict for {tree values} $shares {
  set counts [lrepeat [llength $bins] 0]
  foreach value $values {
    foreach bound $bins index [lsearch -all $bins *] {
      if {$value < $bound} {
        lset counts $index [expr {[lindex $counts $index] + 1}]
        break
      }
    }
  }
  set sorted [lsort -real $values]
  puts [format "breakdown: %-10s %6d %8d %8d %8d %8d %8d %8d %8d %8.4f %8.4f" $tree [llength $values] {*}$counts \
    [lindex $sorted [expr {[llength $sorted] / 2}]] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
}
puts "breakdown: open share of each gate in [file normalize $views/power_gates_$corner.txt]"
