set core_period 6.45
set afe_period 25.0

# clocks
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_afe -period $afe_period [get_ports clk_afe]

# scan held off: functional mode
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

source constraints/interfaces.sdc
