source flow/setup.tcl
load_stage place
read_sdc constraints/func.sdc
set_parasitics
routing_layers

# clock trees
# clk_core has an always-on tree and, behind the domain gate u_trk_clock_gate, the tracking tree;
# clk_afe clocks the FIFO write side. The kit's fan-out limit of 8 holds on clock nets too, so the
# leaf clusters take at most 8 sinks. The skew bound keeps the builder from spending skew on timing
# beyond the 150 ps that each tree is allowed.
clock_tree_synthesis -sink_clustering_size 8 -sink_clustering_max_diameter 60 -max_skew 0.12

# tracking tree root
# The builder leaves the domain clock gate, a single-drive cell in the strip, to drive the wire up to
# the tracking tree's root buffer inside the region, and that buffer to drive the long wires to both
# bands. Routed, that took the tracking registers about 0.8 ns past the always-on port registers,
# against 0.5 ns of port skew. A buf_16 next to the gate now drives the wire, marked always-on so that
# it stays by the gate, and the root buffers are raised to buf_16.
set domain_gate [[block] findInst u_trk_clock_gate/u_cell]
set gated [[$domain_gate findITerm GCLK] getNet]
set root_loads [lmap iterm [$gated getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
set master_16 [[ord::get_db] findMaster sg13g2_buf_16]
set gate_driver [odb::dbInst_create [block] $master_16 trk_clock_root]
set gate_net [odb::dbNet_create [block] trk_clock_root_out]
$gate_net setSigType CLOCK
odb::dbIntProperty_create $gate_driver always_on 1
[$gate_driver findITerm A] connect $gated
[$gate_driver findITerm X] connect $gate_net
foreach iterm $root_loads {
  $iterm disconnect
  $iterm connect $gate_net
  set root [$iterm getInst]
  if {[string match sg13g2_buf_* [[$root getMaster] getName]]} { $root swapMaster $master_16 }
}
lassign [$domain_gate getLocation] gate_x gate_y
$gate_driver setLocation [expr {$gate_x + [[$domain_gate getMaster] getWidth]}] $gate_y
$gate_driver setPlacementStatus PLACED
puts "clock: trk_clock_root by the domain gate drives [llength $root_loads] root buffers"

assign_domains
detailed_placement

# memory clocks ahead of the registers
# A memory read leaves about 0.4 ns after its clock to output, and the builder puts the memory clock
# pins later than the register leaves. Each is therefore taken from the tree five levels above its
# leaf, with an even number of inverters between, which brings it 0.2 to 0.4 ns ahead of the registers.
# Where that net already drives 8 pins, the kit's fan-out limit, the pin goes further up, to at most
# eight levels, since sign-off found two tree buffers driving 9 and 10 pins.
proc tree_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}
proc sink_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr count }
  }
  return $count
}
set early 0
foreach memory [[block] getInsts] {
  if {![[$memory getMaster] isBlock]} continue
  foreach pin [$memory getITerms] {
    if {![string match *_CLK [[$pin getMTerm] getName]] || [$pin getNet] eq "NULL"} continue
    set net [$pin getNet]
    set levels 0
    set inversions 0
    while {$levels < 5 || $inversions % 2 || ($levels <= 8 && [sink_count $net] >= 8)} {
      set driver [tree_driver $net]
      if {$driver eq "" || ![regexp {^sg13g2_(buf|inv)_} [[[$driver getInst] getMaster] getName]]} break
      set up [[[$driver getInst] findITerm A] getNet]
      if {$up eq "NULL"} break
      if {[string match sg13g2_inv* [[[$driver getInst] getMaster] getName]]} { incr inversions }
      incr levels
      set net $up
    }
    if {$levels >= 5 && $levels <= 8 && $inversions % 2 == 0 && [sink_count $net] < 8} {
      $pin disconnect
      $pin connect $net
      incr early
    }
  }
}
puts "clock: $early memory clock pins taken ahead of the leaves"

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
