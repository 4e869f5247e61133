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
set clamp_cells [get_cells -quiet -filter "ref_name == sg13g2_and2_1" {u_clamp_* scan_clamp_*}]
set clamp_enables [get_nets -of_objects [get_pins -of_objects $clamp_cells -filter "lib_pin_name == B"]]
# The case is set on the drivers of the clamps' enable nets (pin B of each clamp cell), not on the
# isolation register, whose stored sense synthesis chooses. 0 there drives every clamp output low.
set_case_analysis 0 [get_pins -of_objects $clamp_enables -filter "direction == output"]

source constraints/interfaces.sdc
