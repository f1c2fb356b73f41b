tb/unit/framing_tb.sv
rtl/link_rx.sv
rtl/gray_counter.sv
rtl/async_fifo.sv
rtl/sync_bit.sv
rtl/reset_sync.sv
