# clock margins
set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# port drivers and loads
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set afe [at_mean_arrival clk_afe]

# afe stream
set afe_inputs [get_ports {afe_valid afe_data[*] afe_sof afe_eof}]
set_input_delay {*}$afe -max 11.0 $afe_inputs
set_input_delay {*}$afe -min 0.0 $afe_inputs
set_output_delay {*}$afe -max 11.0 [get_ports afe_ready]
set_output_delay {*}$afe -min 0.0 [get_ports afe_ready]

# commands
set cmd_inputs [get_ports {cmd_valid cmd_data[*] cmd_last}]
set_input_delay {*}$core -max 2.6 $cmd_inputs
set_input_delay {*}$core -min 0.0 $cmd_inputs
set_output_delay {*}$core -max 2.6 [get_ports cmd_ready]
set_output_delay {*}$core -min 0.0 [get_ports cmd_ready]

# reports
set rpt_outputs [get_ports {rpt_valid rpt_data[*] rpt_last}]
set_output_delay {*}$core -max 2.9 $rpt_outputs
set_output_delay {*}$core -min 0.0 $rpt_outputs
set_input_delay {*}$core -max 2.9 [get_ports rpt_ready]
set_input_delay {*}$core -min 0.0 [get_ports rpt_ready]

# power manager
set_input_delay {*}$core -max 3.2 [get_ports pm_sleep_req]
set_input_delay {*}$core -min 0.0 [get_ports pm_sleep_req]
set pm_outputs [get_ports {pm_sleep_ack pm_wake pm_idle}]
set_output_delay {*}$core -max 3.2 $pm_outputs
set_output_delay {*}$core -min 0.0 $pm_outputs

# scan chains
# Chain 0 runs on clk_afe and the others on clk_core. The tester gets a fifth of the period at each end, in
# every mode, so that the chain ends stay timed while scan is held off.
set_input_delay {*}$afe -max [expr {0.2 * $afe_period}] [get_ports {scan_in[0]}]
set_input_delay {*}$afe -min 0.0 [get_ports {scan_in[0]}]
set_output_delay {*}$afe -max [expr {0.2 * $afe_period}] [get_ports {scan_out[0]}]
set_output_delay {*}$afe -min 0.0 [get_ports {scan_out[0]}]
for {set chain 1} {$chain < 16} {incr chain} {
  set_input_delay {*}$core -max [expr {0.2 * $core_period}] [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$core -min 0.0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$core -max [expr {0.2 * $core_period}] [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$core -min 0.0 [get_ports "scan_out\[$chain\]"]
}

# asynchronous resets
# Both reset ports are asynchronous. Only the reset synchronizers and the rst_afe_n flush synchronizer
# take them in functional modes, and those own the release, so the bound keeps the assertion within a
# clk_core cycle and no hold check applies. In shift mode rst_core_n reaches every register through the
# scan bypass of the reset synchronizers, and its buffer tree over all reset pins takes about 9 ns, so
# the bound follows the clock period of the mode: 6.0 ns at 6.45 ns, 39.55 ns in shift.
set reset_ports [get_ports {rst_core_n rst_afe_n}]
if {[info exists resets_timed_as_inputs]} {
  # Synthesis infers a clock gate only where the resets of the enable logic are timed, so it is given the
  # reset ports and the scan controls as inputs of their clocks in place of the bound.
  set_input_delay -clock clk_core 0.0 [get_ports {rst_core_n scan_mode scan_en}]
  set_input_delay -clock clk_afe 0.0 [get_ports rst_afe_n]
} else {
  set_max_delay -ignore_clock_latency [expr {$core_period - 0.45}] -from $reset_ports
  set_false_path -hold -from $reset_ports
}

# clock domain crossings
# clk_afe and clk_core are asynchronous. Every path between them is a Gray pointer into ttp_sync, or a
# FIFO entry that is read only after its pointer has passed that synchronizer and that no reset
# changes. Each is bounded by one
# clk_core period without clock latency, which keeps the pointer bits within one capture edge, and has
# no hold check.
set_max_delay -ignore_clock_latency 6.0 -from [get_clocks clk_afe] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_afe] -to [get_clocks clk_core]
set_max_delay -ignore_clock_latency 6.0 -from [get_clocks clk_core] -to [get_clocks clk_afe]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_afe]
