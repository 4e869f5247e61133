set design ttp
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set macros {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
set netlist $::env(SLEEP_NETLIST)
set constraints [expr {[info exists ::env(SLEEP_SDC)] ? $::env(SLEEP_SDC) : "constraints/sleep.sdc"}]
set stated $::env(SLEEP_CLAMPS)

set failures 0
proc result {ok what} {
  if {$ok} {
    puts "sleep check: pass  $what"
  } else {
    puts "sleep check: FAIL  $what"
    incr ::failures
  }
}

proc names {objects} {
  lmap object $objects { get_full_name $object }
}

foreach file [list $netlist $constraints] {
  if {![file exists $file]} {
    puts "sleep check: FAIL, $file is missing"
    exit 1
  }
}

# libraries and netlist
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macros {
  read_lef $kit/sg13g2_sram/lef/$macro.lef
}
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
  read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
read_verilog $netlist
link_design $design
read_sdc $constraints
puts "sleep check: $netlist with $constraints"

# clamps by name
set clamps [get_cells -quiet -filter "ref_name == sg13g2_and2_1" {u_clamp_* scan_clamp_*}]

# clamps by connection
# Every AND gate that the isolation register reaches through the enable's own logic is a clamp, however
# the layout has buffered or cloned the enable, so this count does not depend on the clamps' names. The
# walk stops at each AND gate, because the gates behind a clamp that qualify its output with the domain
# gate's enable are data logic, not clamps.
# An output left open (the register's Q where synthesis uses only Q_N) has no net and is skipped.
proc output_nets {cells} {
  set nets {}
  foreach pin [get_pins -quiet -of_objects $cells -filter "direction == output"] {
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] == 1 && ![catch {get_full_name $net}]} { lappend nets $net }
  }
  return $nets
}

set register [get_cells -quiet {u_power_ctrl/iso_en_q*}]
set front [output_nets $register]
set seen {}
set controlled {}
while {[llength $front]} {
  set next {}
  foreach net $front {
    if {[dict exists $seen [get_full_name $net]]} continue
    dict set seen [get_full_name $net] 1
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      if {[get_pins -quiet -of_objects $cell -filter "lib_pin_name =~ CLK*"] ne ""} continue
      if {[get_property $cell ref_name] eq "sg13g2_and2_1"} {
        dict set controlled [get_full_name $cell] 1
        continue
      }
      lappend next {*}[output_nets $cell]
    }
  }
  set front $next
}

set found [llength $clamps]
set derived [dict size $controlled]
result [expr {[llength $register] == 1}] "isolation register [names $register]"
result [expr {$found > 0 && $found == $derived && $found == $stated}] \
  "$found clamps by name, $derived AND gates under the isolation register, $stated expected"
set strays [lmap name [dict keys $controlled] { expr {$name in [names $clamps] ? [continue] : $name} }]
if {[llength $strays]} { result 0 "AND gates under the isolation register but not named as clamps: [lrange $strays 0 4]" }

# every clamp closed by its enable
# The data input must stay free, so that a case on the data side cannot pass for isolation.
set open {}
set data_held {}
foreach cell $clamps {
  set output [get_pins -of_objects $cell -filter "direction == output"]
  set data [get_pins -of_objects $cell -filter "lib_pin_name == A"]
  if {[sta::pin_sim_logic_value $output] ne "0"} { lappend open "[get_full_name $output]=[sta::pin_sim_logic_value $output]" }
  if {[sta::pin_sim_logic_value $data] in {0 1}} { lappend data_held [get_full_name $data] }
}
result [expr {$found > 0 && ![llength $open]}] "[expr {$found - [llength $open]}] of $found clamp outputs held at 0"
if {[llength $open]} { puts "sleep check: open clamps [lrange $open 0 4]" }
result [expr {![llength $data_held]}] "[llength $data_held] clamp data inputs held constant"

set enables [lsort -unique [names [get_pins -quiet -of_objects [get_nets -quiet -of_objects \
  [get_pins -quiet -of_objects $clamps -filter "lib_pin_name == B"]] -filter "direction == output"]]]
puts "sleep check: [llength $enables] enable drivers: [lrange $enables 0 11]"

if {$failures} {
  puts "SLEEP CHECK FAIL: $failures failures"
  exit 1
}
puts "SLEEP CHECK PASS"
exit 0
