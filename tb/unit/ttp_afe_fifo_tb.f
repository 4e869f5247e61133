rtl/ttp_sync.sv
rtl/ttp_reset_sync.sv
rtl/ttp_afe_fifo.sv
tb/unit/ttp_afe_fifo_tb.sv
