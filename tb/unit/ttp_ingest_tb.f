+define+FUNCTIONAL
rtl/ttp_pkg.sv
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v
rtl/ttp_sram_1p.sv
rtl/ttp_ingest.sv
tb/unit/ttp_ingest_tb.sv
