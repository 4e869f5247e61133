set core_period 6.45
set afe_period 25.0

# clocks
# The tracking clock stays defined while the domain sleeps, so that no register is left unclocked.
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_afe -period $afe_period [get_ports clk_afe]

# scan held off: functional mode
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# isolation held on
# The power controller's isolation register holds 1 while the tracking domain sleeps, so every clamp
# drives 0 and no path leaves u_trk.
set_case_analysis 1 [get_pins -of_objects [get_cells {u_power_ctrl/iso_en_q*}] -filter "direction == output && name == Q"]

source constraints/interfaces.sdc
