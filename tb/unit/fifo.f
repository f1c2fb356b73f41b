tb/unit/fifo_tb.sv
rtl/async_fifo.sv
rtl/sync_bit.sv
rtl/reset_sync.sv
