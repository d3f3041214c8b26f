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
# the strip, so no region is made. Each member is put above the pin that it
# drives, and legalisation moves it no further than it must.
#
# The buffers and inverters between such a register and its pin move with
# it, next to the pin. Left where global placement had them, by the
# arbiter, they made each output a loop: on build J the output-stage
# register out_data[508] stood above partition 3 at x = 592 um, its inverter
# at x = 410 um and the pin at x = 666 um, 440 um of wire in all, and 28 of
# sign-off's 31 slew misses were such inverters' nets.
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

proc iterm_x {iterm} {
  lassign [$iterm getAvgXY] ok x y
  if {!$ok} {
    set x [lindex [[$iterm getInst] getLocation] 0]
  }
  return $x
}

if {[info exists region_pins]} {
  set block [ord::get_db_block]
  set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
  set row   [expr {round($row_height * $dbu)}]
  foreach name $partition_row {
    set partition [$block findInst $name]
    # member name -> x of the first pin that it drives
    set members [dict create]
    set gate_insts [dict create]
    set chains {}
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
      if {$driver eq "" || [[$driver getMaster] isBlock]} {
        continue
      }
      set x [iterm_x $iterm]
      if {![dict exists $members [$driver getName]]} {
        dict set members [$driver getName] [list $driver $x]
      }
      foreach cell $::driving_chain {
        lappend chains [list $x $cell]
      }
    }

    # Clock gates of those registers join them, at their registers' mean x.
    set gates [dict create]
    foreach entry [dict values $members] {
      lassign $entry member x
      set clock [$member findITerm CLK]
      if {$clock eq "NULL"} {
        continue
      }
      set gate [driving_register $clock]
      if {$gate ne "" && [string match ICG* [[$gate getMaster] getName]]} {
        dict lappend gates [$gate getName] $x
        dict set gate_insts [$gate getName] $gate
      }
    }
    dict for {gate xs} $gates {
      set sum 0
      foreach x $xs {
        set sum [expr {$sum + $x}]
      }
      dict set members $gate [list [dict get $gate_insts $gate] [expr {$sum / [llength $xs]}]]
    }

    set box [$partition getBBox]
    set x0 [$box xMin]
    set x1 [$box xMax]
    set y0 [expr {[$box yMax] + round($macro_halo * $dbu)}]
    set y1 [expr {$y0 + round($region_depth * $dbu)}]
    set rows [expr {max(2, ($y1 - $y0) / $row - 1)}]
    # The chain cells take the strip's lowest row, right above their pins;
    # the members take the rows above, in the x order of their pins, each
    # one row above the last, so that neighbours stack and legalisation
    # moves them little.
    foreach entry $chains {
      lassign $entry x cell
      set width [[$cell getMaster] getWidth]
      set x [expr {min(max($x - $width / 2, $x0), $x1 - $width)}]
      $cell setLocation [expr {int($x)}] [expr {int($y0)}]
    }
    set ordered {}
    foreach entry [dict values $members] {
      lassign $entry member x
      lappend ordered [list $x $member]
    }
    set index 0
    foreach entry [lsort -real -index 0 $ordered] {
      lassign $entry x member
      set width [[$member getMaster] getWidth]
      set x [expr {min(max($x - $width / 2, $x0), $x1 - $width)}]
      set level [expr {1 + $index % ($rows - 1)}]
      $member setLocation [expr {int($x)}] [expr {int($y0 + $row * $level)}]
      incr index
    }
    puts "detail place: [dict size $members] registers and clock gates and [llength $chains] buffers and inverters moved into the strip above $name"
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
