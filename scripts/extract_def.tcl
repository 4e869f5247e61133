# extraction of a routed DEF read on its own, as the sign-off reads the layout
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
read_def $::env(EXTRACT_DEF)

# pins of every net of two pins or more
set file [open $::env(EXTRACT_PINS) w]
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} continue
  set count [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$count > 1} { puts $file "[$net getName] $count" }
}
close $file

# cut resistances of the flow's timing (flow/setup.tcl), in ohms
foreach {layer ohms} {Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
