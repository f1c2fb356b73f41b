source [file dirname [info script]]/../gatesim.tcl

set name "scan capture"
set bench [file dirname [info script]]/scan_capture_tb.sv
set chain_count 8
set patterns_per_domain 10
set longest_allowed 4096

# type and pins of every cell of a flat netlist whose type matches WANTED_TYPES
proc read_cells {file wanted_types} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  set cells [dict create]
  foreach statement [split $text ";"] {
    if {![regexp {^\s*([A-Za-z]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*)\)\s*$} $statement -> type instance pin_text]} {
      continue
    }
    if {![regexp $wanted_types $type]} {
      continue
    }
    set pins [dict create]
    foreach {- pin net} [regexp -all -inline {\.(\w+)\s*\(\s*([^()]*?)\s*\)} $pin_text] {
      dict set pins $pin $net
    }
    dict set cells $instance [list $type $pins]
  }
  return $cells
}

# parity of a cell that passes a scan bit on, or -1
proc passes_bit {type} {
  if {[regexp {^sg13g2_(buf|dlygate\w*)_\d+$} $type]} {
    return 0
  }
  if {[regexp {^sg13g2_inv_\d+$} $type]} {
    return 1
  }
  return -1
}

proc is_scan_flop {type} {
  return [string match sg13g2_sdf* $type]
}

# the chain list escapes brackets, the netlist escapes the whole name
proc netlist_name {listed} {
  return "\\[string map {\\\[ \[ \\\] \]} $listed]"
}

# follow NET back through buffers and inverters to the pin that drives it
proc driver_of {net} {
  set parity 0
  for {set step 0} {$step < 64} {incr step} {
    if {![dict exists $::drivers $net]} {
      return [list "" "" $parity $net]
    }
    lassign [dict get $::drivers $net] instance pin
    set type [lindex [dict get $::cells $instance] 0]
    set inverts [passes_bit $type]
    if {$inverts < 0} {
      return [list $instance $pin $parity $net]
    }
    set parity [expr {$parity ^ $inverts}]
    set net [dict get [lindex [dict get $::cells $instance] 1] A]
  }
  error "no driver found for $net within 64 buffers"
}

guarded $name {
  set chains_file $::env(SCAN_CHAINS)
  set reference_netlist $::env(REFERENCE_NETLIST)
  foreach file [list $chains_file $netlist $reference_netlist] {
    if {![file exists $file]} {
      verdict $name 2 "could not run: no file $file"
    }
  }

  # chain list
  set handle [open $chains_file]
  while {[gets $handle line] >= 0} {
    if {[llength $line] < 5} {
      continue
    }
    lassign $line chain domain count first last
    set listed($chain) [list $domain $count [netlist_name $first] [netlist_name $last]]
  }
  close $handle

  # drivers of every net that a scan bit can pass
  set cells [read_cells $netlist {^sg13g2_(sdf|buf_|dlygate|inv_|mux2_|IOPad)}]
  set drivers [dict create]
  dict for {instance cell} $cells {
    lassign $cell type pins
    foreach pin {Q X Y p2c} {
      if {[dict exists $pins $pin]} {
        dict set drivers [dict get $pins $pin] [list $instance $pin]
      }
    }
  }
  set pad_in [dict create]
  set pad_out [dict create]
  dict for {instance cell} $cells {
    lassign $cell type pins
    if {[dict exists $pins pad] && [regexp {^link_in_data\[(\d+)\]$} [dict get $pins pad] -> bit]} {
      dict set pad_in $bit [dict get $pins p2c]
    }
    if {[dict exists $pins pad] && [regexp {^link_out_data\[(\d+)\]$} [dict get $pins pad] -> bit]} {
      dict set pad_out $bit [dict get $pins c2p]
    }
  }

  # each chain traced back from its output pad, through the scan output mux, to its input pad
  set plusargs {}
  set total 0
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    if {![info exists listed($chain)]} {
      verdict $name 1 "chain $chain is missing from $chains_file"
    }
    lassign $listed($chain) domain count first last
    if {![dict exists $pad_in $chain] || ![dict exists $pad_out $chain]} {
      verdict $name 2 "could not run: no pad for link_in_data\[$chain\] or link_out_data\[$chain\]"
    }

    lassign [driver_of [dict get $pad_out $chain]] mux pin out_parity
    if {$mux eq "" || ![string match sg13g2_mux2_* [lindex [dict get $cells $mux] 0]]} {
      verdict $name 1 "link_out_data\[$chain\] is not driven by a scan output mux"
    }
    set net [dict get [lindex [dict get $cells $mux] 1] A1]
    set flops {}
    set parities {}
    while 1 {
      lassign [driver_of $net] instance pin parity driven
      if {$instance ne "" && $pin eq "Q" && [is_scan_flop [lindex [dict get $cells $instance] 0]]} {
        if {[llength $flops] > $count} {
          break
        }
        lappend flops $instance
        lappend parities $parity
        set net [dict get [lindex [dict get $cells $instance] 1] SCD]
        continue
      }
      break
    }
    set in_parity $parity
    if {$driven ne [dict get $pad_in $chain] || [llength $flops] != $count} {
      set reached [expr {$instance eq "" ? "the undriven net $driven" : "$instance pin $pin"}]
      verdict $name 1 "chain $chain: [llength $flops] flops traced back from its output to $reached, the chain list gives $count"
    }
    set flops [lreverse $flops]
    set parities [lreverse $parities]
    if {[lindex $flops 0] ne $first || [lindex $flops end] ne $last} {
      verdict $name 1 "chain $chain runs from [lindex $flops 0] to [lindex $flops end], not as listed"
    }
    if {$count > $longest_allowed} {
      verdict $name 2 "could not run: chain $chain holds $count flops, the bench takes $longest_allowed"
    }

    # a flop's parity is that of the path from the input pad to it
    set position 0
    set load_parity $in_parity
    foreach flop $flops {
      set load_inverted($flop) $load_parity
      set load_parity [expr {$load_parity ^ [lindex $parities $position]}]
      set place($flop) [list $chain $position]
      incr position
    }
    set last_parity $load_inverted($last)
    foreach flop $flops {
      set unload_inverted($flop) [expr {$load_inverted($flop) ^ $last_parity ^ [lindex $parities end] ^ $out_parity}]
    }
    lappend plusargs +length$chain=$count +clock$chain=$domain
    incr total $count
  }
  unset cells drivers

  set scan_flops 0
  set handle [open $netlist]
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*sg13g2_sdf\S+\s} $line]} {
      incr scan_flops
    }
  }
  close $handle
  puts "  [file tail $netlist]: $scan_flops scan flops, $total traced on the $chain_count chains"
  if {$scan_flops != $total} {
    verdict $name 1 "the chains hold $total flops, the netlist $scan_flops"
  }

  # reference, the same registers before scan insertion
  set handle [open $reference_netlist]
  set text [read $handle]
  close $handle
  set register_bits [expr {$chain_count * $longest_allowed}]
  if {![regsub {(^|\n)module minorca_chip\s*\(} $text {\1module minorca_chip_reference(register_load, register_value, register_state, } text]} {
    verdict $name 2 "could not run: no module minorca_chip in $reference_netlist"
  }
  set statements [split $text ";"]

  # the bench loads and reads the reference's registers through three ports of its own
  set ports "\n  input register_load;\n  input \[[expr {$register_bits - 1}]:0\] register_value;"
  append ports "\n  output \[[expr {$register_bits - 1}]:0\] register_state;"
  lset statements 1 "$ports[lindex $statements 1]"

  # registers fed straight from an SRAM's read data
  set sram_outputs [dict create]
  set srams 0
  foreach statement $statements {
    if {[regexp {^\s*RM_IHPSG13_\S+\s} $statement] && [regexp {\.A_DOUT\(\s*\{([^\}]*)\}\s*\)} $statement -> bus]} {
      incr srams
      foreach net [split $bus ","] {
        dict set sram_outputs [string trim $net] 1
      }
    }
  }

  file mkdir $check_dir
  set places_file $check_dir/places.txt
  set places [open $places_file w]
  set index 0
  set reference_flops 0
  set masked 0
  set unplaced {}
  foreach statement $statements {
    if {[regexp {^(\s*)(sg13g2_\w+)\s+(\\\S+|[A-Za-z_]\w*)(\s.*)$} $statement -> indent type instance rest]} {
      if {[regexp {^sg13g2_(df|sdf|dl[hl]|dll)} $type]} {
        if {![regexp {^sg13g2_dfrbpq?_\d+$} $type]} {
          verdict $name 2 "could not run: the reference's $type $instance has no model in the bench"
        }
        incr reference_flops
        if {![info exists place($instance)]} {
          lappend unplaced $instance
        } else {
          set sram_fed 0
          if {[regexp {\.D\(\s*([^()]*?)\s*\)} $rest -> data] && [dict exists $sram_outputs $data]} {
            set sram_fed 1
            incr masked
          }
          lassign $place($instance) chain position
          set bit [expr {$chain * $longest_allowed + $position}]
          puts $places "[string trimleft $instance \\] $chain $position $load_inverted($instance) $unload_inverted($instance) $sram_fed"
          set access "(\n    .LOAD(register_load),\n    .VALUE(register_value\[$bit\]),\n    .STATE(register_state\[$bit\]),"
          regsub {^\s*\(} $rest $access rest
          lset statements $index "${indent}scan_capture_flop $instance $rest"
          unset place($instance)
        }
      }
    }
    incr index
  }
  close $places
  if {[llength $unplaced] > 0} {
    verdict $name 1 "[llength $unplaced] registers of the reference are on no chain, [lindex $unplaced 0] first"
  }
  if {[array size place] > 0} {
    verdict $name 1 "[array size place] scan flops have no register in the reference, [lindex [array names place] 0] first"
  }
  if {$srams == 0 || $masked != [dict size $sram_outputs]} {
    verdict $name 2 "could not run: $masked registers load the [dict size $sram_outputs] read data bits of $srams SRAMs"
  }
  set reference_copy $check_dir/reference.v
  set handle [open $reference_copy w]
  puts -nonewline $handle [join $statements ";"]
  close $handle
  unset text statements
  puts "  [file tail $reference_netlist] as reference: $reference_flops registers, each mapped by name to its chain place"
  puts "  SRAM read data masked: the $masked registers that load A_DOUT of the $srams SRAMs are not compared after"
  puts "  a core_clk capture, because the SRAMs are disabled in shift and never written, so A_DOUT is unknown"

  lappend plusargs +patterns_per_domain=$patterns_per_domain +places=[file normalize $places_file]
  lappend cell_models $reference_copy
  run_bench $name $bench $plusargs
}
