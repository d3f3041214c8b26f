# ============================================================================
# check_scan.tcl : scan chains traced and judged on a database
# ============================================================================
# Run in openroad with DESIGN, DB and REPORT, and for the top PARTITION_REPORT
# (the partition's own chain report). The chain plan is the specification's
# and is held here, apart from the flow settings that built the chains.

set design $::env(DESIGN)
read_db $::env(DB)

set block    [ord::get_db_block]
set failures {}
set passes   {}

proc judge {ok what} {
  global failures passes
  if {$ok} {
    lappend passes $what
  } else {
    lappend failures $what
  }
}

# ============================================================================
# Chain plan
# ============================================================================
# Index, clock, and for a chain that runs through a partition its instance
# and the partition's own chain index.
if {$design eq "tgw_port"} {
  set plan {
    {0 core_clk} {1 core_clk} {2 core_clk} {3 rx_clk}
  }
} else {
  set plan {}
  foreach port {0 1 2 3} {
    foreach chain {0 1 2 3} {
      lappend plan [list [expr {4 * $port + $chain}] partition u_port$port $chain]
    }
  }
  lappend plan {16 core_clk} {17 core_clk} {18 core_clk} {19 reg_clk}
}

# ============================================================================
# Tracing
# ============================================================================
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The source of a scan net behind buffers and inverters, as a list of kind,
# object, pin and the inverters passed.
proc source_of {net} {
  set inverters 0
  while {1} {
    if {$net eq "NULL"} {
      return [list open {} {} $inverters]
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName] {} $inverters]
      }
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return [list open {} {} $inverters]
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    set pin    [[$driver getMTerm] getName]
    if {[string match BUF* $master] || [string match HB* $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match INV* $master]} {
      incr inverters
      set net [[$inst findITerm A] getNet]
    } elseif {[string match SDFH* $master]} {
      return [list flop $inst $pin $inverters]
    } elseif {[string match DLL* $master]} {
      return [list latch $inst $pin $inverters]
    } elseif {$master eq "tgw_port"} {
      return [list partition $inst $pin $inverters]
    } else {
      return [list cell $inst $pin $inverters]
    }
  }
}

# A flop's functional clock port, through buffers, clock gates and the
# functional input of a clock mux. A leading ~ marks an inverted clock.
proc clock_of {inst} {
  set net    [[$inst findITerm CLK] getNet]
  set prefix ""
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return "unclocked"
    }
    foreach bterm [$net getBTerms] {
      return "$prefix[$bterm getName]"
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return "unclocked"
    }
    set cell   [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match BUF* $master] || [string match HB* $master]} {
      set net [[$cell findITerm A] getNet]
    } elseif {[string match INV* $master]} {
      set prefix [expr {$prefix eq "" ? "~" : ""}]
      set net [[$cell findITerm A] getNet]
    } elseif {[string match ICG* $master]} {
      set net [[$cell findITerm CLK] getNet]
    } elseif {[string match *clk_mux.u_mux [$cell getName]]} {
      set net [[$cell findITerm A1] getNet]
    } else {
      return "[$cell getName] ($master)"
    }
  }
  return "unresolved"
}

# tgw_sync and tgw_reset_sync name their first stage stage1.
proc first_stage {name} {
  return [string match *.stage1* $name]
}

# ============================================================================
# Partition chains
# ============================================================================
set partition_chains [dict create]
if {$design ne "tgw_port"} {
  set report [open $::env(PARTITION_REPORT)]
  foreach line [split [read $report] \n] {
    if {[regexp {^\s*(\d+)\s+(\S+)\s+(\d+)\s+(\d+)\s} $line -> index clock length inverting]} {
      dict set partition_chains $index [list $clock $length $inverting]
    }
  }
  close $report
  judge [expr {[dict size $partition_chains] == 4}] \
    "partition report: [dict size $partition_chains] chains read, 4 expected"
}

# ============================================================================
# Chains
# ============================================================================
# Each chain is walked back from scan_out to scan_in.
set member  [dict create]
set rows    {}
set lengths [dict create]
foreach entry $plan {
  lassign $entry index clock instance partition_chain
  set port_out [$block findBTerm "scan_out\[$index\]"]
  if {$port_out eq "NULL"} {
    judge 0 "chain $index: no scan_out port"
    continue
  }

  set elements  {}
  set inverting 0
  set start     ""
  set broken    ""
  set net [$port_out getNet]
  while {1} {
    lassign [source_of $net] kind object pin inverters
    incr inverting $inverters
    if {$kind eq "port"} {
      set start $object
      break
    } elseif {$kind eq "flop"} {
      if {[dict exists $member [$object getName]]} {
        set broken "[$object getName] is already in chain [dict get $member [$object getName]]"
        break
      }
      dict set member [$object getName] $index
      lappend elements [list flop $object]
      incr inverting
      set net [[$object findITerm SI] getNet]
    } elseif {$kind eq "latch"} {
      lappend elements [list latch $object]
      set net [[$object findITerm D] getNet]
    } elseif {$kind eq "partition"} {
      lappend elements [list partition $object $pin]
      set net [[$object findITerm [string map {scan_out scan_in} $pin]] getNet]
    } elseif {$kind eq "open"} {
      set broken "an undriven net"
      break
    } else {
      set broken "[$object getName] ([[$object getMaster] getName])"
      break
    }
  }
  set elements [lreverse $elements]
  judge [expr {$broken eq "" && $start eq "scan_in\[$index\]"}] \
    "chain $index: reaches [expr {$broken eq "" ? $start : $broken}] from scan_out\[$index\]"

  # A chain through a partition is the partition's own chain.
  if {$clock eq "partition"} {
    set expected "$instance/scan_out\[$partition_chain\]"
    set found    [lmap element $elements {
      expr {[lindex $element 0] eq "partition" ? "[[lindex $element 1] getName]/[lindex $element 2]" : [lindex $element 0]}
    }]
    judge [expr {$found eq [list $expected]}] "chain $index: runs through [join $found], planned $expected"
    set length 0
    set inner_inverting 0
    set inner_clock "?"
    if {[dict exists $partition_chains $partition_chain]} {
      lassign [dict get $partition_chains $partition_chain] inner_clock length inner_inverting
    }
    lappend rows [list $index $inner_clock $length [expr {$inverting + $inner_inverting}] 0 \
      "$instance chain $partition_chain" ""]
    continue
  }

  # Clocks, crossings and lock-up latches
  set flops     {}
  set latches   {}
  set crossings {}
  set strangers 0
  set previous_clock ""
  set latch_clock    ""
  foreach element $elements {
    lassign $element kind object
    if {$kind eq "latch"} {
      lappend latches [$object getName]
      set latch_clock [clock_of $object]
      continue
    }
    if {$kind ne "flop"} {
      continue
    }
    set flop_clock [clock_of $object]
    if {$flop_clock ne $clock} {
      incr strangers
    }
    if {$previous_clock ne "" && $flop_clock ne $previous_clock && $latch_clock ne $previous_clock} {
      lappend crossings "[$object getName] ($previous_clock to $flop_clock)"
    }
    set previous_clock $flop_clock
    set latch_clock    ""
    lappend flops [$object getName]
  }
  set length [llength $flops]
  judge [expr {$length > 0 && $strangers == 0}] "chain $index: $strangers of $length flops off $clock"
  judge [expr {![llength $crossings]}] \
    "chain $index: [llength $crossings] clock changes without a lock-up latch [lrange $crossings 0 2]"
  if {$length > 0} {
    set first [lindex $flops 0]
    set last  [lindex $flops end]
    judge [expr {![first_stage $first] && ![first_stage $last]}] \
      "chain $index: ends on $first and $last, where no synchronizer first stage may stand"
    lappend rows [list $index $clock $length $inverting [llength $latches] $first $last]
    dict lappend lengths $clock $length
  }
}

# ============================================================================
# Coverage and balance
# ============================================================================
set unstitched {}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
    if {![dict exists $member [$inst getName]]} {
      lappend unstitched [$inst getName]
    }
  }
}
judge [expr {![llength $unstitched] && $scan_flops > 0}] \
  "coverage: [llength $unstitched] of $scan_flops scan flops in no chain [lrange $unstitched 0 2]"

dict for {clock values} $lengths {
  set values [lsort -integer $values]
  judge [expr {[lindex $values end] - [lindex $values 0] <= 1}] \
    "balance: $clock chains of [join $values {, }] flops"
}

# ============================================================================
# Report
# ============================================================================
set report [open $::env(REPORT) w]
puts $report "Scan chains of $design in $::env(DB)"
puts $report "Inverting stages count every SDFH (QN only) and every inverter from scan_in to scan_out."
puts $report ""
puts $report [format "%5s  %-20s %7s %10s %8s  %-52s %s" chain clock length inverting lock-up "first flop" "last flop"]
foreach row [lsort -integer -index 0 $rows] {
  puts $report [format "%5d  %-20s %7d %10d %8d  %-52s %s" {*}[string map {\\ ""} $row]]
}
puts $report ""
puts $report "Scan flops: $scan_flops, unstitched: [llength $unstitched]"
set kept {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|DLL|DHL)} $master] && ![dict exists $member [$inst getName]]} {
    lappend kept "[string map {\\ ""} [$inst getName]] ($master)"
  }
}
puts $report "Flops and latches outside the chains: [llength $kept]"
foreach entry $kept {
  puts $report "  $entry"
}
close $report

# ============================================================================
# Verdict
# ============================================================================
foreach item $passes {
  puts "  pass  $item"
}
foreach item $failures {
  puts "  FAIL  $item"
}
if {[llength $failures]} {
  puts "scan check: FAIL ([llength $failures] of [expr {[llength $passes] + [llength $failures]}])"
  exit 1
}
puts "scan check: PASS ([llength $passes] items)"
