source flow/setup.tcl
set stage [expr {[info exists ::env(ROUTE_STAGE)] ? $::env(ROUTE_STAGE) : "eco"}]
set database $build/$stage/$design.odb
set drc_report $build/$stage/drc.rpt
set spef $build/$stage/final.spef
foreach file [list $database $drc_report $spef] {
  if {![file exists $file]} {
    puts "route check: FAIL, $file is missing"
    exit 1
  }
}

# misses that stand in the pending list, by key
set pending {}
set list [open signoff/pending]
foreach line [split [read $list] \n] {
  if {[regexp {^(\S+)\s+(.*)$} $line -> key reason]} { dict set pending $key $reason }
}
close $list

set failures 0
proc result {key ok what} {
  if {$ok} {
    puts "route check: pass     $what"
  } elseif {[dict exists $::pending $key]} {
    puts "route check: pending  $what ($key: [dict get $::pending $key])"
  } else {
    puts "route check: FAIL     $what"
    incr ::failures
  }
}

read_db $database
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
read_parasitics $spef

# router violations, from the router's own report
set report [open $drc_report]
set markers [regexp -all -line {^\s*violation type:} [read $report]]
close $report
result route_drc [expr {$markers == 0}] "$markers router violations in $drc_report"

# every signal net with two or more pins has wire
set unrouted 0
foreach net [[block] getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  if {[$net getITermCount] + [$net getBTermCount] < 2} continue
  if {[$net getWire] eq "NULL"} {
    if {$unrouted < 10} { puts "route check: unrouted [plain_name $net]" }
    incr unrouted
  }
}
result route_unrouted [expr {$unrouted == 0}] "$unrouted signal nets without wire"

set antennas [check_antennas]
result route_antennas [expr {$antennas == 0}] "$antennas antenna violations"

# slack on extracted wires, both corners
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
result route_setup [expr {$setup >= 0.0}] [format "worst setup slack %.3f ns" $setup]
result route_hold [expr {$hold >= 0.0}] [format "worst hold slack %.3f ns" $hold]

exit [expr {$failures > 0}]
