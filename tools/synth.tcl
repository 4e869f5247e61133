set top $env(TOP)
set out $env(SYNTH_DIR)
set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref

# libraries, macros last
# The cells are mapped on the layout platform's Liberty, which the flow and sign-off time with.
read_liberty $env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
set_thread_count $env(THREADS)

# cells left to layout or without a scan twin
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_antennanp sg13g2_dlygate* sg13g2_dfrbp_2 sg13g2_dfrbpq_* sg13g2_dlh* sg13g2_dll* sg13g2_decap* sg13g2_fill*}

# names and registers as written
# The tracking domain is kept as one module, so that no logic moves across the domain boundary and every
# cell made inside it, clock gates included, carries the u_trk/ prefix in the flat netlist.
set_flatten_separator /
set_keep_hierarchy ttp_tracking
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

set sources {}
foreach line [split [string trim [read [open $env(SYNTH_FILES)]]] "\n"] { lappend sources $line }
read_rtl -top $top {*}$sources
set resets_timed_as_inputs 1
read_sdc -read_dir /opt/signoff -read_dir [pwd]/constraints $env(SYNTH_SDC)

# clock gates
# Each gate drives its registers directly as one leaf of the tree, so a set is split into gates of at most
# 8 bits, the fan-out limit that bounds a leaf cluster. Sets of 4 bits or more keep their gate, which
# gates every register that the gates chosen by cost alone covered.
unset_dont_use sg13g2_slgcp_1
set_clock_gating -cells sg13g2_slgcp_1 -min_bits 4 -max_bits 8
synthesize -stages $out/stages

report_results
stat
write_netlist -flat -paths $out/$top.v

# inner stages and hints that guide the equivalence check
write_hints $out/hints
