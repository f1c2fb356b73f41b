source [file dirname [info script]]/../gatesim.tcl

set bench [file dirname [info script]]/bist_gate_tb.sv
guarded "memory BIST" {
  run_bench "memory BIST" $bench {}
}
