# ============================================================================
# test_mode_chain.tcl : test_mode distribution as a repeater chain
# ============================================================================
# Sourced by flow/detail_place.tcl at placement and by flow/eco_hold.tcl on
# the routed top. The caller sets block, db and dbu, and the level's settings
# name the port, the repeater cell and pitch, the loads and the partitions
# whose edges bound the strips (test_mode_* in flow/<design>.tcl).
#
# test_mode selects the receive clocks' muxes, which sit in the south strip
# under the partitions beside each partition's rx_clk pin, and enters each
# partition at its south-west corner. Design repair buffered the net along
# its Steiner tree, which crosses the partitions: its repeaters were
# legalised onto the row above each partition, and each branch then ran
# 128 um down a channel and along the strip on M2 and M3 with no buffer
# (0.54 ns at SS on u_rx_clk_mux1, sign-off's slew check on build G; 0.48 ns
# on wire1718 in the release run). Here those loads move onto a chain of repeaters from the input buffer down
# the west strip and along the south strip, test_mode_chain_pitch apart;
# each load takes the chain net of the nearest repeater. Repeaters left
# without loads are removed.
proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Removes the buffers among names whose output drives nothing, until none is
# left, and takes the wires off their input nets, whose pins changed.
proc remove_unloaded_buffers {names} {
  global block
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach name $names {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        continue
      }
      set out ""
      set in ""
      foreach it [$inst getITerms] {
        if {[$it isOutputSignal]} {
          set out [$it getNet]
        } elseif {[$it isInputSignal]} {
          set in [$it getNet]
        }
      }
      if {$out eq "" || $out eq "NULL"} {
        continue
      }
      set loads [llength [$out getBTerms]]
      foreach it [$out getITerms] {
        if {[$it isInputSignal]} {
          incr loads
        }
      }
      if {$loads > 0} {
        continue
      }
      if {$in ne "" && $in ne "NULL" && [$in getWire] ne "NULL"} {
        odb::dbWire_destroy [$in getWire]
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $out
      incr removed
      set again 1
    }
  }
  return $removed
}

proc test_mode_chain {} {
  global block db dbu test_mode_port test_mode_chain_cell test_mode_chain_pitch \
    test_mode_loads test_mode_strip_masters
  set master [$db findMaster $test_mode_chain_cell]
  if {$master eq "NULL"} {
    error "test_mode_chain: no cell $test_mode_chain_cell"
  }
  set port [$block findBTerm $test_mode_port]
  set port_net [$port getNet]
  # The input buffer that the port drives is the chain's source.
  set source_net ""
  foreach it [$port_net getITerms] {
    set inst [$it getInst]
    foreach o [$inst getITerms] {
      if {[$o isOutputSignal]} {
        set source_net [$o getNet]
      }
    }
  }
  if {$source_net eq "" || $source_net eq "NULL"} {
    error "test_mode_chain: no input buffer on $test_mode_port"
  }
  # The strips: west of the first partition and south of all of them.
  set core [$block getCoreArea]
  set west_x  1e12
  set south_y 1e12
  set top_y   0
  foreach inst [$block getInsts] {
    if {[lsearch -exact $test_mode_strip_masters [[$inst getMaster] getName]] < 0} {
      continue
    }
    set box [$inst getBBox]
    set west_x  [expr {min($west_x, [$box xMin])}]
    set south_y [expr {min($south_y, [$box yMin])}]
    set top_y   [expr {max($top_y, [$box yMax])}]
  }
  set strip_x [expr {([$core xMin] + $west_x) / 2}]
  set strip_y [expr {([$core yMin] + $south_y) / 2}]
  set source_drv ""
  foreach it [$source_net getITerms] {
    if {[$it isOutputSignal]} {
      set source_drv [$it getInst]
    }
  }
  lassign [inst_centre $source_drv] sx sy
  set pitch [expr {round($test_mode_chain_pitch * $dbu)}]
  # Repeater places: down the west strip from the source's height, then
  # east along the south strip to the last load.
  set places {}
  for {set y [expr {$sy - $pitch}]} {$y > $strip_y + $pitch / 2} {set y [expr {$y - $pitch}]} {
    lappend places [list $strip_x $y]
  }
  set loads {}
  set ::test_mode_tree_buffers {}
  set east 0
  foreach pattern $test_mode_loads {
    foreach it [get_load_iterms $source_net $pattern] {
      lappend loads $it
      lassign [$it getAvgXY] ok x y
      set east [expr {max($east, $x)}]
    }
  }
  if {[llength $loads] == 0} {
    error "test_mode_chain: no test_mode loads match $test_mode_loads"
  }
  for {set x $strip_x} {$x < $east + $pitch / 2} {set x [expr {$x + $pitch}]} {
    lappend places [list $x $strip_y]
  }
  # The chain.
  set prev $source_net
  set chain {}
  set index 0
  foreach place $places {
    lassign $place x y
    set inst [odb::dbInst_create $block $master "test_mode_rep$index"]
    set net  [odb::dbNet_create $block "test_mode_chain$index"]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    foreach it [$inst getITerms] {
      set mterm [$it getMTerm]
      if {[$mterm getSigType] eq "POWER" || [$mterm getSigType] eq "GROUND"} {
        continue
      }
      if {[$it isInputSignal]} {
        $it connect $prev
      } elseif {[$it isOutputSignal]} {
        $it connect $net
      }
    }
    lappend chain [list $net $x $y]
    set prev $net
    incr index
  }
  # Each load onto the nearest repeater's net.
  set moved 0
  foreach it $loads {
    lassign [$it getAvgXY] ok x y
    set best ""
    set best_d 1e18
    foreach link $chain {
      lassign $link net cx cy
      set d [expr {abs($cx - $x) + abs($cy - $y)}]
      if {$d < $best_d} {
        set best_d $d
        set best $net
      }
    }
    set old [$it getNet]
    $it disconnect
    $it connect $best
    if {[$old getWire] ne "NULL"} {
      odb::dbWire_destroy [$old getWire]
    }
    incr moved
  }
  set removed [remove_unloaded_buffers [lsort -unique $::test_mode_tree_buffers]]
  puts "test_mode chain: [llength $chain] repeaters of $test_mode_chain_cell, $moved loads moved, $removed repeaters removed"
}

# Load pins of the test_mode tree under source_net whose instance matches
# pattern, found by walking through buffers and inverters.
proc get_load_iterms {net pattern} {
  global test_mode_tree_buffers
  set found {}
  set seen [dict create]
  set todo [list $net]
  while {[llength $todo]} {
    set n [lindex $todo 0]
    set todo [lrange $todo 1 end]
    if {[dict exists $seen [$n getName]]} {
      continue
    }
    dict set seen [$n getName] 1
    foreach it [$n getITerms] {
      if {![$it isInputSignal]} {
        continue
      }
      set inst [$it getInst]
      set name "[$inst getName]/[[$it getMTerm] getName]"
      if {[string match $pattern $name]} {
        lappend found $it
        continue
      }
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        lappend test_mode_tree_buffers [$inst getName]
        foreach o [$inst getITerms] {
          if {[$o isOutputSignal] && [$o getNet] ne "NULL"} {
            lappend todo [$o getNet]
          }
        }
      }
    }
  }
  return $found
}

