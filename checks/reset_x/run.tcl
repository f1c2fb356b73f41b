source [file dirname [info script]]/../gatesim.tcl

set bench [file dirname [info script]]/reset_x_tb.sv
guarded "reset unknowns" {
  run_bench "reset unknowns" $bench {}
}
