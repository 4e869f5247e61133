set database [expr {[info exists ::env(CLOCK_DB)] ? $::env(CLOCK_DB) : ""}]
if {$database eq "" || ![file exists $database]} {
  puts "clock paths: no database to read ('$database')"
  exit 1
}
set names [expr {[info exists ::env(CLOCK_PATH_REGISTERS)] ? $::env(CLOCK_PATH_REGISTERS) : ""}]
if {[llength $names] == 0} {
  puts "clock paths: no register named in CLOCK_PATH_REGISTERS"
  exit 1
}

# design and timing, as the clock report reads them
source flow/setup.tcl
read_db $database
set ::clock_tree_built 1
read_sdc constraints/func.sdc
unset_timing_derate
set_parasitics
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  read_parasitics $::env(CLOCK_SPEF)
} else {
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]

# clock path of each register, with loads and wire delays
foreach name $names {
  set pins [get_pins -quiet "$name/D"]
  if {[llength $pins] != 1} {
    puts "clock paths: no register $name"
    exit 1
  }
  puts "clock path of $name"
  report_checks -to $pins -path_delay max -format full_clock_expanded -fields {fanout cap slew} -digits 3 -corner slow
}
