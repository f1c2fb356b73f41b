# fill cells only: decap cells break the kit's rule M1.b
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# extraction
set extraction_rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules

# The kit's extraction rules are nominal. The slow and fast corners scale every
# capacitance by the spread of the kit's other rule sets, as sign-off reads them.
set corner_capacitance {slow 1.12 typ 1.0 fast 0.88}

# rescale a SPEF's capacitance unit for a corner
proc write_corner_spef {nominal corner path} {
  set fd [open $nominal r]
  set text [read $fd]
  close $fd
  set scale [dict get $::corner_capacitance $corner]
  set at [string first "*C_UNIT 1 PF" $text]
  if {$at < 0} {
    error "extract: no capacitance unit of 1 PF in $nominal"
  }
  set fd [open $path w]
  puts -nonewline $fd [string replace $text $at [expr {$at + 11}] "*C_UNIT $scale PF"]
  close $fd
}

# typical corner, which sign-off also holds to the SRAMs' slew limits
set typ_libs [list \
  $pdk/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $pdk/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib]
foreach words {64 256 512} {
  lappend typ_libs $pdk/sg13g2_sram/lib/RM_IHPSG13_1P_${words}x64_c2_bm_bist_typ_1p20V_25C.lib
}

# Inputs of the SRAMs within this share of their slew limit, at any corner, get
# a buffer beside the pin after the hold repair.
set sram_slew_margin 0.05
set sram_pin_buffer sg13g2_buf_2
