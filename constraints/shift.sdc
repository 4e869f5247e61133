set core_period 40.0
set afe_period 40.0

# clocks
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_afe -period $afe_period [get_ports clk_afe]

# scan shift: every scan flop takes its scan input
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

source constraints/interfaces.sdc
