set top $::env(TOP)
set out_dir $::env(SYNTH_DIR)
set rtl_files $::env(RTL_FILES)
set sdc_file $::env(SYNTH_SDC)
set sdc_dir $::env(SDC_HELPER_DIR)
set pdk $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

set_thread_count $::env(THREADS)

# technology and libraries, slow corner
read_lef -tech $pdk/sg13g2_stdcell/lef/sg13g2_tech.lef
read_liberty $pdk/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $pdk/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach words {64 256 512} {
  read_liberty $pdk/sg13g2_sram/lib/RM_IHPSG13_1P_${words}x64_c2_bm_bist_slow_1p08V_125C.lib
}

# pads would be taken as buffers, and scan flops are put in after the floorplan
set_dont_use {
  sg13g2_IOPad*
  sg13g2_lgcp_1
  sg13g2_slgcp_1
  sg13g2_sighold
  sg13g2_dfrbp_2
  sg13g2_sdf*
}

# registers as written, so that they pair by name in the equivalence check
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

read_rtl -top $top {*}$rtl_files
link_design $top
if {$sdc_file ne ""} {
  read_sdc -read_dir $sdc_dir $sdc_file
}

file mkdir $out_dir/stages
synthesize -stages $out_dir/stages

report_results
report_design_area
report_cell_usage -flat
report_checks -path_count 5 -format end
write_netlist $out_dir/$top.v
