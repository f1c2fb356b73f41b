+define+FUNCTIONAL
tb/unit/trigger_path_tb.sv
rtl/trigger_path.sv
rtl/record_decode.sv
rtl/marker_lock.sv
rtl/trigger_wait.sv
rtl/dead_time.sv
rtl/watermark.sv
rtl/slope_div.sv
rtl/interp.sv
rtl/clock_gate.sv
rtl/sram_512x64.sv
rtl/sram_256x64.sv
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
