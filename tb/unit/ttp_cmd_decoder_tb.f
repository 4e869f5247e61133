rtl/ttp_pkg.sv
rtl/ttp_cmd_decoder.sv
rtl/ttp_config.sv
tb/unit/ttp_cmd_decoder_tb.sv
