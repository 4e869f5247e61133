upf_version 2.1

set_design_top ttp

# domains
create_power_domain PD_AON -include_scope
create_power_domain PD_TRK -elements {u_trk}

# supplies
create_supply_port VDD
create_supply_port VDDT
create_supply_port VSS

create_supply_net VDD
create_supply_net VDDT
create_supply_net VSS

connect_supply_net VDD -ports {VDD}
connect_supply_net VDDT -ports {VDDT}
connect_supply_net VSS -ports {VSS}

create_supply_set SS_AON -function {power VDD} -function {ground VSS}
create_supply_set SS_TRK -function {power VDDT} -function {ground VSS}

associate_supply_set SS_AON -handle PD_AON.primary
associate_supply_set SS_TRK -handle PD_TRK.primary

# power states
add_power_state SS_AON -state ON {-supply_expr {power == `{FULL_ON, 1.2} && ground == `{FULL_ON, 0.0}}}
add_power_state SS_TRK -state ON {-supply_expr {power == `{FULL_ON, 1.2} && ground == `{FULL_ON, 0.0}}}
add_power_state SS_TRK -state OFF {-supply_expr {power == `{OFF}}}

# isolation
# The clamps are ttp_iso_clamp instances written in the RTL of the top, in PD_AON. Each output of u_trk
# passes one, an AND gate with the enable iso_n, which the power controller drives low while the
# tracking domain sleeps. No cell is to be inserted.
set_isolation iso_trk_outputs -domain PD_TRK -applies_to outputs \
  -isolation_supply_set SS_AON -clamp_value 0 \
  -isolation_signal iso_n -isolation_sense low \
  -location parent \
  -instance {{u_clamp_report u_trk/rpt_valid} {u_clamp_report u_trk/rpt_last} {u_clamp_report u_trk/rpt_data}
             {u_clamp_drop_event u_trk/drop_event} {u_clamp_busy u_trk/busy}}

# one voltage, so no level shifter
set_level_shifter no_shift_trk -domain PD_TRK -applies_to both -rule both -no_shift
