# ============================================================================
# eco_hold.tcl : hold and setup repair and test_mode distribution on the
#                routed top
# ============================================================================
# One ECO round on the routed database, for one mode (MODE = func or shift
# for hold repair, setup for design and setup repair in functional mode):
# extraction, the edits between global_route -start_incremental and
# -end_incremental, and legalisation of the new cells with every other cell
# locked. The round reads ECO_IN.odb and writes ECO_OUT.placed.odb; the
# next round reads that, and flow/eco_route.tcl routes the last into
# ECO_OUT.odb. A round's extraction leaves the nets that an earlier round
# added, which have no wires yet, at their pin loads.
#
# In the functional round the test_mode distribution to the receive clock
# muxes and the partitions' test_mode pins is first rebuilt as a repeater
# chain in the west and south strips (see test_mode_chain below).

source flow/load.tcl
source flow/clock.tcl
source flow/$::env(DESIGN)_eco.tcl

set mode    $::env(MODE)
set eco_in  $::env(ECO_IN)
set eco_out $::env(ECO_OUT)

load_stage $out_dir/$eco_in.odb
set ::clock_tree_built 1
if {$mode eq "func"} {
  read_checked_sdc $sdc_func
  # Scan inputs are repaired here too: under the functional clocks with the
  # enable free, as at the tree stage.
  unset_case_analysis [get_ports scan_en]
} elseif {$mode eq "shift"} {
  read_checked_sdc $sdc_shift
} elseif {$mode eq "setup"} {
  # Functional mode as sign-off reads it, scan enable held low.
  read_checked_sdc $sdc_func
} else {
  error "eco_hold: MODE must be func, shift or setup, not $mode"
}

source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_clock_layer-$max_route_layer

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

proc extract_and_read {name} {
  global out_dir platform_dir
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $out_dir/$name.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $out_dir/$name.spef
  }
}

extract_and_read $eco_out.before
puts "\nrouted, $mode mode, before the round:"
report_scene_slacks

# The first functional or setup round keeps setup at SS before it, for the
# check after the ECO's detailed route (flow/eco_route.tcl); the Makefile
# removes the file before the first round.
if {$mode in {func setup} && ![file exists $out_dir/eco_setup_before.txt]} {
  set handle [open $out_dir/eco_setup_before.txt w]
  puts $handle [format "%.3f" [expr {[sta::worst_slack_scene [sta::find_scene slow] max] * 1e12}]]
  close $handle
}

# Every cell placed now keeps its place; only cells that the round adds are
# legalised. Names are kept, not handles: odb gives a removed instance's
# handle to the next one created.
set placed_before {}
set masters_before [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend placed_before [$inst getName]
    dict set masters_before [$inst getName] [[$inst getMaster] getName]
  }
}

global_route -start_incremental


# ============================================================================
# test_mode repeater chain
# ============================================================================
# test_mode selects the receive clocks' muxes, which sit in the south strip
# under the partitions beside each partition's rx_clk pin, and enters each
# partition at its south-west corner. Design repair buffered the net along
# its Steiner tree, which crosses the partitions: its repeaters were
# legalised onto the row above each partition, and each branch then ran
# 128 um down a channel and along the strip on M2 and M3 with no buffer
# (0.54 ns at SS on u_rx_clk_mux1, sign-off's slew check on build G). Here
# those loads move onto a chain of repeaters from the input buffer down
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
    error "eco_hold: no cell $test_mode_chain_cell"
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
    error "eco_hold: no input buffer on $test_mode_port"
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
    error "eco_hold: no test_mode loads match $test_mode_loads"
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

if {$mode eq "func" && [info exists test_mode_port]} {
  test_mode_chain
}

# ============================================================================
# Hold repair, or design and setup repair
# ============================================================================
if {$mode eq "setup"} {
  # Long nets that the global route's parasitics passed and the routed
  # extraction does not (on build J the grant register above partition 3
  # took its D pin through 51 fF at 0.356 ns of slew from one wire buffer,
  # 118 ps of wire on the worst setup path). Hold buffers are kept.
  repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
  repair_timing -setup -setup_margin $eco_setup_repair_margin -repair_tns 100 -skip_buffer_removal
} else {
  repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin \
    -max_buffer_percent $eco_hold_buffer_percent
}

puts "\n$mode mode, after the repair, before routing:"
report_scene_slacks

# Only the cells that this round added or resized are legalised.
# The new cells are legalised with eco_padding sites kept free on each
# side: the first round put 221 buffers into a 10 um square at (300, 150)
# that the tree stage had already filled to 74%, and detailed routing then
# stopped at 152 violations there (runs: top ECO).
set locked {}
set before [dict create]
set resized 0
foreach name $placed_before {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    continue
  }
  if {[[$inst getMaster] getName] ne [dict get $masters_before $name]} {
    incr resized
    continue
  }
  dict set before $name 1
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
set added {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    lappend added [$inst getName]
  }
}
puts "eco_hold: [llength $added] cells to legalise, $resized of them resized"

if {[llength $added]} {
  set_placement_padding -instances [get_cells $added] -left $eco_padding -right $eco_padding
}
detailed_placement
if {[llength $added]} {
  set_placement_padding -instances [get_cells $added] -left 0 -right 0
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
if {[catch {check_placement -verbose} message]} {
  write_db $out_dir/$eco_out.failed.odb
  error "eco_hold: placement check failed: $message"
}
global_connect

global_route -end_incremental


# Detailed routing runs in a session of its own (flow/eco_route.tcl): run
# here, after the incremental global route, it took up every net again and
# stood at a million violations halfway through its first pass.
write_db $out_dir/$eco_out.placed.odb.tmp
file rename -force $out_dir/$eco_out.placed.odb.tmp $out_dir/$eco_out.placed.odb
