# ============================================================================
# stitch.tcl : scan chains stitched by placed location
# ============================================================================

source flow/load.tcl

read_db $out_dir/5_global_place.odb

set block [ord::get_db_block]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# ============================================================================
# Clock domains
# ============================================================================
# Each flop is traced back to the clock port that it has in functional mode:
# through buffers, clock gates and, at the top, the functional input of a
# clock mux. An inverter on the way marks the falling edge.
proc clock_root {net} {
  set edge ""
  while {![llength [$net getBTerms]]} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      error "stitch: clock net [$net getName] has no driver"
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master] || [string match HB* $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match INV* $master]} {
      set edge [expr {$edge eq "" ? "~" : ""}]
      set net [[$inst findITerm A] getNet]
    } elseif {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match AO22* $master] && [string match *clk_mux* [$inst getName]]} {
      set net [[$inst findITerm A1] getNet]
    } else {
      error "stitch: clock net [$net getName] is driven by [$inst getName] ($master)"
    }
  }
  return "$edge[[lindex [$net getBTerms] 0] getName]"
}

set domains [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set box  [$inst getBBox]
  set x    [expr {([$box xMin] + [$box xMax]) / 2}]
  set y    [expr {([$box yMin] + [$box yMax]) / 2}]
  set root [clock_root [[$inst findITerm CLK] getNet]]
  dict lappend domains $root [list $inst $x $y]
}

foreach root [dict keys $domains] {
  if {![dict exists $scan_chains $root]} {
    error "stitch: [llength [dict get $domains $root]] scan flops on $root, which has no chains"
  }
}

# ============================================================================
# Order by location
# ============================================================================
# Flops are binned into lanes across the given axis and the lanes are walked
# in alternate directions.
set lane_pitch [expr {round($scan_lane_pitch * [[ord::get_db_tech] getDbUnitsPerMicron])}]

proc serpentine {flops lane_axis from_high} {
  global lane_pitch
  set lane_index [expr {$lane_axis eq "x" ? 1 : 2}]
  set along      [expr {$lane_axis eq "x" ? 2 : 1}]
  set lanes [dict create]
  foreach flop $flops {
    dict lappend lanes [expr {[lindex $flop $lane_index] / $lane_pitch}] $flop
  }
  set order {}
  set forward 1
  foreach lane [lsort -integer [expr {$from_high ? "-decreasing" : "-increasing"}] [dict keys $lanes]] {
    set direction [expr {$forward ? "-increasing" : "-decreasing"}]
    lappend order {*}[lsort -integer $direction -index $along [dict get $lanes $lane]]
    set forward [expr {!$forward}]
  }
  return $order
}

# Split a domain into equal groups along one axis.
proc split_even {flops axis count} {
  set sorted [lsort -integer -index [expr {$axis eq "x" ? 1 : 2}] $flops]
  set total  [llength $sorted]
  set groups {}
  set start 0
  for {set i 0} {$i < $count} {incr i} {
    set size [expr {$total / $count + ($i < $total % $count)}]
    lappend groups [lrange $sorted $start [expr {$start + $size - 1}]]
    incr start $size
  }
  return $groups
}

# tgw_sync and tgw_reset_sync both name their first stage stage1.
proc first_stage {flop} {
  return [string match *.stage1* [[lindex $flop 0] getName]]
}

# Move a synchronizer's first stage away from the chain's head by swapping in
# the nearest flop that is not one.
proc clear_head {order} {
  if {![first_stage [lindex $order 0]]} {
    return $order
  }
  for {set i 1} {$i < [llength $order]} {incr i} {
    if {![first_stage [lindex $order $i]]} {
      set head [lindex $order 0]
      lset order 0 [lindex $order $i]
      lset order $i $head
      return $order
    }
  }
  error "stitch: a chain holds only synchronizer first stages"
}

set chains {}
dict for {root indices} $scan_chains {
  if {![dict exists $domains $root]} {
    error "stitch: chains are planned on $root, which clocks no scan flop"
  }
  set count [llength $indices]
  set flops [dict get $domains $root]

  # u_turn: strips west to east, each chain down the west half of its strip
  # and back up the east half, for pins on the north edge. across: bands
  # south to north, each chain west to east, for inputs west and outputs east.
  if {$scan_order eq "u_turn"} {
    set groups {}
    foreach strip [split_even $flops x $count] {
      lassign [split_even $strip x 2] outward inward
      lappend groups [concat [serpentine $outward y 1] [serpentine $inward y 0]]
    }
  } elseif {$scan_order eq "across"} {
    set groups {}
    foreach band [split_even $flops y $count] {
      lappend groups [serpentine $band x 0]
    }
  } else {
    error "stitch: unknown scan_order $scan_order"
  }

  foreach index $indices order $groups {
    set order [clear_head $order]
    set order [lreverse [clear_head [lreverse $order]]]
    lappend chains [list $index $root $order]
  }
}

# ============================================================================
# Stitch
# ============================================================================
# SI leaves the flop's own D net for the previous QN. Every SDFH holds the
# inverse of its bit, so a chain inverts once per flop.
foreach chain $chains {
  lassign $chain index root order
  set scan_in  [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "stitch: no scan_in or scan_out port $index"
  }

  set previous [$scan_in getNet]
  foreach flop $order {
    set inst [lindex $flop 0]
    set shift_in [$inst findITerm SI]
    $shift_in disconnect
    $shift_in connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      error "stitch: [$inst getName] has no QN net"
    }
  }

  # The RTL ties scan_out low behind a port buffer. The buffer now takes the
  # last QN and the tie cell goes.
  set port_buffer [driver_of [$scan_out getNet]]
  if {$port_buffer eq "" || ![string match BUF* [[[$port_buffer getInst] getMaster] getName]]} {
    error "stitch: scan_out\[$index\] is not driven by a buffer"
  }
  set buffer_input [[$port_buffer getInst] findITerm A]
  set tie_net      [$buffer_input getNet]
  set tie          [driver_of $tie_net]
  if {$tie eq "" || ![string match TIELO* [[[$tie getInst] getMaster] getName]]} {
    error "stitch: scan_out\[$index\] is not tied low"
  }
  $buffer_input disconnect
  $buffer_input connect $previous
  if {[llength [$tie_net getITerms]] == 1} {
    odb::dbInst_destroy [$tie getInst]
    odb::dbNet_destroy $tie_net
  }

  set first [[lindex $order 0 0] getName]
  set last  [[lindex $order end 0] getName]
  puts [format "stitch: chain %2d  %-10s %6d flops  %s .. %s" $index $root [llength $order] $first $last]
}

write_stage 5_stitch
