# ============================================================================
# detail_place.tcl : port buffers, repair and legal placement
# ============================================================================

source flow/load.tcl

load_stage $out_dir/5_stitch.odb
read_checked_sdc $sdc_func

# scan_en is left free here, so that repair buffers its tree like any other
# net. Each sign-off mode holds it by case analysis.
unset_case_analysis [get_ports scan_en]

source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $min_route_layer-$max_route_layer
estimate_parasitics -placement

# ============================================================================
# Output stages above their partitions
# ============================================================================
# The registers that drive a partition's input pins (grant registers and the
# crossbar's output stage, with their clock gates) are kept in a strip right
# above that partition. Without it the placer pulls them to the arbiter at
# the centre, and the wires to the outer partitions take most of a cycle.
# The global placer diverges on regions this small (GPL-0304), and the
# legaliser treats a region as a fence that pushes every other cell out of
# the strip, so no region is made. The members are spread over their strip
# in the order of their global placement instead, and legalisation moves
# them no further than it must. (Putting each member above its own pin was
# tried on build L: the grant registers' inputs from the arbiter then took
# the wire that their outputs gave up, and setup at SS after the tree stage
# fell from -12.7 to -96.2 ps on u_grant3.req_grant_q_reg/D.)
#
# The buffers and inverters between a member and its pin, which drive
# nothing else, move with it to its side. Left where global placement had
# them, by the arbiter, they made each output a loop: on build J the
# output-stage register out_data[508] stood above partition 3 at x = 592 um,
# its inverter at x = 410 um and the pin at x = 666 um, 440 um of wire in
# all, and 28 of sign-off's 31 slew misses were such inverters' nets.
proc driving_register {iterm} {
  set ::driving_chain {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
      return $driver
    }
    # Only a cell whose output reaches this pin alone moves with it.
    set sinks [llength [$net getBTerms]]
    foreach candidate [$net getITerms] {
      if {[$candidate isInputSignal]} {
        incr sinks
      }
    }
    if {$sinks == 1} {
      lappend ::driving_chain $driver
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

if {[info exists region_pins]} {
  set block [ord::get_db_block]
  set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
  set row   [expr {round($row_height * $dbu)}]
  foreach name $partition_row {
    set partition [$block findInst $name]
    set members {}
    # member name -> the buffers and inverters between it and its pins
    set chains [dict create]
    set chain_count 0
    foreach iterm [$partition getITerms] {
      set pin_name [[$iterm getMTerm] getName]
      set matched 0
      foreach pattern $region_pins {
        if {[string match $pattern $pin_name]} {
          set matched 1
        }
      }
      if {![$iterm isInputSignal] || !$matched} {
        continue
      }
      set driver [driving_register $iterm]
      if {$driver ne "" && ![[$driver getMaster] isBlock]} {
        dict set members [$driver getName] $driver
        foreach cell $::driving_chain {
          dict lappend chains [$driver getName] $cell
          incr chain_count
        }
      }
    }

    # Clock gates of those registers join them.
    foreach member [dict values $members] {
      set clock [$member findITerm CLK]
      if {$clock eq "NULL"} {
        continue
      }
      set gate [driving_register $clock]
      if {$gate ne "" && [string match ICG* [[$gate getMaster] getName]]} {
        dict set members [$gate getName] $gate
      }
    }

    set box [$partition getBBox]
    set x0 [$box xMin]
    set x1 [$box xMax]
    set y0 [expr {[$box yMax] + round($macro_halo * $dbu)}]
    set y1 [expr {$y0 + round($region_depth * $dbu)}]
    # Spread the members over the strip's rows, in their x order.
    set ordered {}
    foreach member [dict values $members] {
      lappend ordered [list [lindex [$member getLocation] 0] $member]
    }
    set rows [expr {max(1, ($y1 - $y0) / $row - 1)}]
    set per_row [expr {int(ceil(double([llength $ordered]) / $rows))}]
    set index 0
    foreach entry [lsort -integer -index 0 $ordered] {
      set member [lindex $entry 1]
      set column [expr {$index / $rows}]
      set level [expr {$index % $rows}]
      set x [expr {$x0 + ($x1 - $x0) * ($column + 0.5) / $per_row}]
      set y [expr {$y0 + $row * ($level + 1)}]
      $member setLocation [expr {int($x)}] [expr {int($y)}]
      # Its chain follows it along the same row, in the order of the path.
      set next [expr {int($x) + [[$member getMaster] getWidth]}]
      if {[dict exists $chains [$member getName]]} {
        foreach cell [lreverse [dict get $chains [$member getName]]] {
          $cell setLocation $next [expr {int($y)}]
          set next [expr {$next + [[$cell getMaster] getWidth]}]
        }
      }
      incr index
    }
    puts "detail place: [dict size $members] instances and $chain_count buffers and inverters moved into the strip above $name"
  }
}

# ============================================================================
# Port buffers
# ============================================================================
# Every port that switches gets its own buffer next to the pin. Ports held by
# case analysis are skipped by buffer_ports and by repair, so a level lists
# those that fan out across it (static_ports), and they are buffered and
# repaired here with their case analysis lifted.
if {[info exists static_ports]} {
  unset_case_analysis [get_ports $static_ports]
}
buffer_ports -buffer_cell BUFx4_ASAP7_75t_L
if {[info exists test_mode_chain_cell]} {
  set block [ord::get_db_block]
  set db    [ord::get_db]
  set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
  source flow/test_mode_chain.tcl
  test_mode_chain
}

# ============================================================================
# Repair
# ============================================================================
if {[info exists max_fanout]} {
  set_max_fanout $max_fanout [current_design]
}
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0 -repair_tns 100

# ============================================================================
# Legal placement
# ============================================================================
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

write_stage 6_place
