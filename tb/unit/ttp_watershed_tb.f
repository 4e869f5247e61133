rtl/ttp_pkg.sv
rtl/ttp_watershed.sv
tb/unit/ttp_watershed_tb.sv
