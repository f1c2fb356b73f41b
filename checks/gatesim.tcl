# exit status: 0 pass, 1 the design failed the check, 2 the check could not run
proc verdict {name status message} {
  puts "$name: [expr {$status == 0 ? "PASS" : "FAIL"}], $message"
  exit $status
}

# a script error would leave tclsh with status 1, which must not pass for a failed design
proc guarded {name script} {
  if {[catch {uplevel #0 $script} message]} {
    verdict $name 2 "could not run: $message"
  }
}

guarded "gate-level check" {
  set check_dir $::env(CHECK_DIR)
  set netlist $::env(CHECK_NETLIST)
  set file_list $::env(CHECK_FILES)
  set sim_command $::env(SIM_COMMAND)
  set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
}
set time_limit 300
if {[info exists ::env(CHECK_TIME_LIMIT)]} {
  set time_limit $::env(CHECK_TIME_LIMIT)
}

# kit models
set cell_models [list \
  $kit/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $kit/sg13g2_io/verilog/sg13g2_io.v \
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v]

# a model in SRAM_MODEL_DIR stands in for the kit's of the same name
foreach words {64 256 512} {
  set model_name RM_IHPSG13_1P_${words}x64_c2_bm_bist.v
  set model $kit/sg13g2_sram/verilog/$model_name
  if {[info exists ::env(SRAM_MODEL_DIR)] && [file exists $::env(SRAM_MODEL_DIR)/$model_name]} {
    set model $::env(SRAM_MODEL_DIR)/$model_name
  }
  lappend cell_models $model
}


# one bench run; the bench prints 'report:' lines and ends on a RESULT line
proc run_bench {name bench plusargs} {
  if {![file exists $::netlist]} {
    verdict $name 2 "could not run: no netlist $::netlist"
  }
  file mkdir $::check_dir
  set list [open $::file_list w]
  puts $list "+define+FUNCTIONAL"
  foreach file [list {*}$::cell_models $::netlist $bench] {
    puts $list [file normalize $file]
  }
  foreach plusarg $plusargs {
    puts $list $plusarg
  }
  close $list

  set log $::check_dir/sim.log
  set started [clock seconds]
  set status 0
  if {[catch {exec timeout --kill-after=10 $::time_limit sh -c $::sim_command >& $log} result options]} {
    set code [lindex [dict get $options -errorcode] 0]
    set status [expr {$code eq "CHILDSTATUS" ? [lindex [dict get $options -errorcode] 2] : -1}]
  }
  set seconds [expr {[clock seconds] - $started}]

  set result ""
  set handle [open $log]
  while {[gets $handle line] >= 0} {
    if {[regexp {^report: (.*)$} $line -> text]} {
      puts "  $text"
    } elseif {[regexp {^RESULT (PASS|FAIL)} $line -> word]} {
      set result $word
    }
  }
  close $handle

  set where "$seconds s, log $log"
  if {$status == 124 || $status == 137} {
    verdict $name 2 "could not run: no result within $::time_limit s ($where)"
  }
  if {$result eq "FAIL"} {
    verdict $name 1 $where
  }
  if {$result ne "PASS" || $status != 0} {
    verdict $name 2 "could not run: simulator exit status $status, bench result '$result' ($where)"
  }
  verdict $name 0 $where
}
