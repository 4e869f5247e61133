rtl/ttp_power_ctrl.sv
tb/unit/ttp_power_ctrl_tb.sv
