set top minorca_chip
set build_dir $::env(FLOW_DIR)
set netlist $::env(FLOW_NETLIST)
set threads $::env(THREADS)

# what differs between the released chip and its derivatives
set chip $::env(FLOW_CHIP)
source [file dirname [info script]]/chips/$chip.tcl

# kit
set pdk $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set tech_lef $pdk/sg13g2_stdcell/lef/sg13g2_tech.lef
set cell_lefs [list \
  $pdk/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
  $pdk/sg13g2_io/lef/sg13g2_io.lef \
  $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/bondpad_70x70.lef]
foreach words {64 256 512} {
  lappend cell_lefs $pdk/sg13g2_sram/lef/RM_IHPSG13_1P_${words}x64_c2_bm_bist.lef
}
set slow_libs [list \
  $pdk/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $pdk/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib]
foreach words {64 256 512} {
  lappend slow_libs $pdk/sg13g2_sram/lib/RM_IHPSG13_1P_${words}x64_c2_bm_bist_slow_1p08V_125C.lib
}
set rc_script $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set site CoreSite
set dont_use_cells {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# routing, all seven metals
set signal_layers Metal2-TopMetal2
set clock_layers Metal2-Metal5

# scan twins of the flops
set scan_swap {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}

proc load_stage {name} {
  foreach lib $::slow_libs {
    read_liberty $lib
  }
  read_db $::build_dir/$name.odb
}

proc save_stage {name} {
  write_db $::build_dir/$name.odb
}
