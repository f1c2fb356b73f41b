# copy of the kit's functional model of one SRAM size whose read data bit BIT is stuck at 1
lassign $argv words bit folder

set name RM_IHPSG13_1P_${words}x64_c2_bm_bist.v
set handle [open $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/$name]
set text [read $handle]
close $handle

# only the functional branch changes
set branch [string first "`ifdef FUNCTIONAL" $text]
set other [string first "`else" $text $branch]
set port [string first ".A_DOUT(A_DOUT)" $text $branch]
if {$branch < 0 || $other < 0 || $port < 0 || $port > $other} {
  error "$name does not have the expected functional branch"
}
set text [string replace $text $port [expr {$port + 14}] ".A_DOUT(read_data)"]
set line_end [string first "\n" $text $branch]
set text [string replace $text $line_end $line_end \
  "\n    wire \[63:0\] read_data;\n    assign A_DOUT = read_data | (64'd1 << $bit);\n"]

file mkdir $folder
set handle [open $folder/$name w]
puts -nonewline $handle $text
close $handle
puts "stuck bit: $name, read data bit $bit stuck at 1"
