tb/unit/ring_tb.sv
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
rtl/reg_ring.sv
rtl/reg_file.sv
rtl/clock_gate.sv
rtl/sync_bit.sv
rtl/reset_sync.sv
