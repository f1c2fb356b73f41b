tb/unit/output_tb.sv
rtl/link_tx.sv
rtl/async_fifo.sv
rtl/sync_bit.sv
rtl/reset_sync.sv
