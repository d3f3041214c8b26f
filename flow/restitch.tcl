# ============================================================================
# restitch.tcl : scan chain order by clock leaf after the tree
# ============================================================================
# Sourced by cts.tcl once the trees are built. Chains are stitched by location
# before the tree, so neighbours in a chain often hang on different leaf
# buffers, and the skew between them breaks hold on SI (5,587 of 14,369 links
# in the partition at FF). Each chain keeps its first and last flop, and the
# flops between are regrouped by the leaf net on their clock pin, groups in
# the order of their mean place along the old chain.

proc restitch_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Scan flop that drives a net through buffers, or "" at a port or another cell.
proc restitch_source {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return ""
      }
    }
    set driver [restitch_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      return $inst
    }
    if {![regexp {^(BUF|HB)} $master]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

set block [ord::get_db_block]

set restitch_links  0
set restitch_before 0
set restitch_after  0
foreach bterm [$block getBTerms] {
  if {![string match scan_out* [$bterm getName]]} {
    continue
  }

  # Walk back from scan_out over SI; a chain through a partition or a
  # lock-up latch is left as it is.
  set chain {}
  set inst [restitch_source [$bterm getNet]]
  while {$inst ne ""} {
    lappend chain $inst
    set inst [restitch_source [[$inst findITerm SI] getNet]]
  }
  set chain [lreverse $chain]
  if {[llength $chain] < 4} {
    continue
  }

  # Groups by leaf clock net
  set groups [dict create]
  set index 0
  foreach inst [lrange $chain 1 end-1] {
    incr index
    set leaf [[[$inst findITerm CLK] getNet] getName]
    dict lappend groups $leaf [list $index $inst]
  }
  set ranked {}
  dict for {leaf members} $groups {
    set total 0
    foreach member $members {
      incr total [lindex $member 0]
    }
    lappend ranked [list [expr {double($total) / [llength $members]}] $members]
  }
  set order [list [lindex $chain 0]]
  foreach group [lsort -real -index 0 $ranked] {
    foreach member [lindex $group 1] {
      lappend order [lindex $member 1]
    }
  }
  lappend order [lindex $chain end]

  # Leaf changes along the chain, before and after
  foreach {list_name counter} {chain restitch_before order restitch_after} {
    set previous ""
    foreach inst [set $list_name] {
      set leaf [[$inst findITerm CLK] getNet]
      if {$previous ne "" && $leaf ne $previous} {
        incr $counter
      }
      set previous $leaf
    }
  }

  # Each SI moves to the QN net of its new predecessor. Buffers left driving
  # nothing are removed.
  set emptied {}
  for {set i 1} {$i < [llength $order]} {incr i} {
    set si [[lindex $order $i] findITerm SI]
    set old_net [$si getNet]
    set new_net [[[lindex $order [expr {$i - 1}]] findITerm QN] getNet]
    if {$old_net eq $new_net} {
      continue
    }
    $si disconnect
    $si connect $new_net
    lappend emptied $old_net
    incr restitch_links
  }
  while {[llength $emptied]} {
    set net [lindex $emptied 0]
    set emptied [lrange $emptied 1 end]
    if {[llength [$net getBTerms]]} {
      continue
    }
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads} {
      continue
    }
    set driver [restitch_driver $net]
    if {$driver ne "" && [regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
      set buffer [$driver getInst]
      set input_net [[$buffer findITerm A] getNet]
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $net
      if {$input_net ne "NULL"} {
        lappend emptied $input_net
      }
    }
  }
}
puts "restitch: $restitch_links SI pins moved, leaf changes along the chains $restitch_before before, $restitch_after after"
