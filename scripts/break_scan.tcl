# ============================================================================
# break_scan.tcl : one planted chain fault in a stitched database
# ============================================================================
# Run in openroad with DB (a 5_stitch database, whose chain links are still
# direct), FAULT and OUT_DB. The scan check must fail on the result.

read_db $::env(DB)
set block [ord::get_db_block]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Flops of one chain from scan_in to scan_out, and the pin that the last one
# drives (the scan_out buffer's input).
proc chain_of {index} {
  global block
  set out_buffer [[driver_of [[$block findBTerm "scan_out\[$index\]"] getNet]] getInst]
  set end_pin    [$out_buffer findITerm A]
  set order {}
  set net [$end_pin getNet]
  while {![llength [$net getBTerms]]} {
    set flop [[driver_of $net] getInst]
    set order [linsert $order 0 $flop]
    set net [[$flop findITerm SI] getNet]
  }
  return [list $order $end_pin]
}

proc next_pin {chain position} {
  lassign $chain order end_pin
  if {$position == [llength $order] - 1} {
    return $end_pin
  }
  return [[lindex $order [expr {$position + 1}]] findITerm SI]
}

proc move {pin net} {
  $pin disconnect
  $pin connect $net
}

# Exchange two flops that are not next to each other in their chains.
proc swap {first_chain first_position second_chain second_position} {
  set first       [lindex $first_chain 0 $first_position]
  set second      [lindex $second_chain 0 $second_position]
  set first_next  [next_pin $first_chain $first_position]
  set second_next [next_pin $second_chain $second_position]
  set first_in    [[$first findITerm SI] getNet]
  set second_in   [[$second findITerm SI] getNet]
  move [$first findITerm SI] $second_in
  move [$second findITerm SI] $first_in
  move $first_next  [[$second findITerm QN] getNet]
  move $second_next [[$first findITerm QN] getNet]
  puts "break: [$first getName] and [$second getName] exchanged"
}

set fault $::env(FAULT)
if {$fault eq "mixed"} {
  # A core_clk flop into the rx_clk chain and back
  set core [chain_of 0]
  set rx   [chain_of 3]
  swap $core [expr {[llength [lindex $core 0]] / 2}] $rx [expr {[llength [lindex $rx 0]] / 2}]

} elseif {$fault eq "sync_end"} {
  # A synchronizer first stage to the end of its chain
  set done 0
  foreach index {0 1 2 3} {
    set chain [chain_of $index]
    set order [lindex $chain 0]
    set last  [expr {[llength $order] - 1}]
    for {set position 1} {$position < $last - 1} {incr position} {
      if {[string match *.stage1* [[lindex $order $position] getName]]} {
        swap $chain $position $chain $last
        set done 1
        break
      }
    }
    if {$done} {
      break
    }
  }
  if {!$done} {
    error "break: no synchronizer first stage inside a chain"
  }

} elseif {$fault eq "unstitched"} {
  # One flop taken out of its chain, SI back on its own D
  set chain    [chain_of 1]
  set position [expr {[llength [lindex $chain 0]] / 2}]
  set flop     [lindex $chain 0 $position]
  move [next_pin $chain $position] [[$flop findITerm SI] getNet]
  move [$flop findITerm SI] [[$flop findITerm D] getNet]
  puts "break: [$flop getName] taken out of chain 1"

} else {
  error "break: unknown fault $fault"
}

write_db $::env(OUT_DB)
