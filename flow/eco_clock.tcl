# ============================================================================
# eco_clock.tcl : clock edits of the top's ECO rounds on the routed database
# ============================================================================
# One of the top's eco_scripts (flow/eco_hold.tcl). The clock round
# (MODE = clock, eco_round_clock) moves port registers to leaves near the
# core_clk mean and rebuilds scan_clk's feed to the receive clock muxes; the
# shift round pads that feed to its target against each partition's
# core_clk pin (eco_edits). Every net that an edit here reconnects is listed
# for the ECO's route (eco_mark_net).
#
# Settings (flow/tgw_top_eco.tcl):
#   scan_clock_port          scan clock input
#   eco_port_clock           clock of the port registers
#   eco_port_window          farthest port register from the mean, ps, at SS
#                            and at FF alike
#   eco_port_leaf_window     farthest a receiving leaf's registers may lie
#                            from the mean, ps
#   eco_port_reach           farthest receiving leaf buffer, um
#   eco_port_stub            farthest register hung on that leaf's own net, um;
#                            further ones are grouped on leaves of their own
#   eco_port_leaf_cell       such a group's leaf buffer
#   eco_port_pad_cell, eco_port_pad_limit  delay buffers in front of it
#   eco_port_tap_reach       farthest tree buffer that feeds such a group, um
#   eco_port_tap_lead        least lead of that buffer on the target, ps
#   eco_port_group_target    group arrival aimed at, from the mean at SS, ps
#   eco_port_leaf_limit      most sinks on a receiving leaf
#   scan_feed_cell           buffer of the rebuilt scan_clk feed
#   scan_feed_step           longest feed wire between two buffers over rows, um
#   scan_feed_partitions     {mux load pin, partition instance} pairs
#   scan_feed_lead           rx_clk pin arrival that each partition's feed
#                            aims at after its core_clk pin, at FF, ps
#   scan_feed_pad_cell       delay buffer in front of a mux input
#   scan_feed_pad_limit      most delay buffers in front of one mux input

proc eco_mark_net {net} {
  global eco_marked_nets
  if {$net ne "NULL" && ![$net isSpecial]} {
    lappend eco_marked_nets [$net getName]
  }
}

# ============================================================================
# Port registers against the clock mean
# ============================================================================
# Sign-off holds every register on a port path within 5% of the period of
# the clock's mean register arrival at every corner, and the mean counts
# every register of the clock. On build S's routed top the register tree's
# centre came 37 to 45 ps after the mean at SS and 47 to 55 ps after it at
# FF, where its leaves hang on long wires from a branch buffer 50 um away:
# u_arbiter.take_request_q[4]_reg stood 48.4 ps after it at SS and 23 port
# registers were over the limit at FF. Each port register further than the
# window from the mean at SS or at FF moves to the leaf within reach whose
# registers lie within the leaf window of the mean at both corners and
# closest to the register's own arrival, so that its paths move least. Only
# leaves below the same clock net as its own are taken, so that a gated
# register keeps its gate. Registers far from their new leaf get a leaf of
# their own, since long stubs on the leaf's net would delay all its
# registers.

# Arrival at a pin for one scene, midway between early and late, in ps.
proc scene_mid_arrival {pin scene} {
  set arrivals [pin_scene_arrivals $pin]
  if {![dict exists $arrivals $scene max]} {
    return ""
  }
  return [expr {([dict get $arrivals $scene min] + [dict get $arrivals $scene max]) / 2}]
}

# Moves a clock pin to another net of the tree. The tree's nets are
# dont_touch (flow/clock_schedule.tcl, freeze_clock_nets), and stay so.
proc eco_move_clock_pin {iterm net} {
  set current [$iterm getNet]
  eco_mark_net $current
  eco_mark_net $net
  $current setDoNotTouch 0
  $net setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
  $current setDoNotTouch 1
  $net setDoNotTouch 1
}

proc eco_port_register_skew {} {
  global eco_port_clock eco_port_window eco_port_leaf_window eco_port_reach eco_port_leaf_limit \
    eco_port_stub
  sta::find_timing_cmd 1
  set scenes {slow fast}
  set arrival [dict create]
  set total [dict create slow 0.0 fast 0.0]
  set count 0
  foreach pin [register_clock_pins $eco_port_clock] {
    set name [get_full_name $pin]
    set times {}
    foreach scene $scenes {
      lappend times [scene_mid_arrival $pin $scene]
    }
    if {"" in $times} {
      continue
    }
    dict set arrival $name $times
    foreach scene $scenes time $times {
      dict set total $scene [expr {[dict get $total $scene] + $time}]
    }
    incr count
  }
  if {!$count} {
    error "eco_port_register_skew: no register clocked by $eco_port_clock"
  }
  set mean {}
  foreach scene $scenes {
    lappend mean [expr {[dict get $total $scene] / $count}]
  }
  set ports [port_register_clocks $eco_port_clock]
  if {![llength $ports]} {
    error "eco_port_register_skew: no port register on $eco_port_clock"
  }

  # Offsets of a leaf's registers from the mean, {slow fast}.
  set block [ord::get_db_block]
  set leaf_offsets [dict create]
  set received [dict create]
  set far [dict create]
  set moved 0
  set left 0
  foreach pin $ports {
    if {![dict exists $arrival $pin]} {
      continue
    }
    set offsets [lmap time [dict get $arrival $pin] centre $mean {expr {$time - $centre}}]
    if {abs([lindex $offsets 0]) <= $eco_port_window && abs([lindex $offsets 1]) <= $eco_port_window} {
      continue
    }
    set iterm [sta::sta_to_db_pin [get_pins $pin]]
    set current [$iterm getNet]
    lassign [iterm_centre $iterm] px py
    set best {}
    set best_cost 1e12
    foreach leaf [leaf_nets_below [tree_root_of $current]] {
      lassign $leaf net sinks x y
      if {$net eq $current || $sinks >= $eco_port_leaf_limit} {
        continue
      }
      set distance [expr {abs($x - $px) + abs($y - $py)}]
      if {$distance > $eco_port_reach} {
        continue
      }
      set key [$net getName]
      if {![dict exists $leaf_offsets $key]} {
        set sums {0.0 0.0}
        set n 0
        foreach sink [$net getITerms] {
          set name [[$sink getInst] getName]/[[$sink getMTerm] getName]
          if {[$sink isInputSignal] && [dict exists $arrival $name]} {
            set sums [lmap sum $sums time [dict get $arrival $name] {expr {$sum + $time}}]
            incr n
          }
        }
        dict set leaf_offsets $key [expr {$n ? [lmap sum $sums centre $mean {expr {$sum / $n - $centre}}] : ""}]
      }
      set leaf_offset [dict get $leaf_offsets $key]
      if {$leaf_offset eq "" || abs([lindex $leaf_offset 0]) > $eco_port_leaf_window || abs([lindex $leaf_offset 1]) > $eco_port_leaf_window} {
        continue
      }
      # Each register that a leaf has taken in this round counts 2 ps
      # against it, so that the moves spread over the leaves.
      set taken [expr {[dict exists $received $key] ? [dict get $received $key] : 0}]
      set cost [expr {abs([lindex $leaf_offset 0] - [lindex $offsets 0]) + abs([lindex $leaf_offset 1] - [lindex $offsets 1]) \
        + 2.0 * $taken + 0.01 * $distance}]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best [list $net $distance $leaf_offset]
      }
    }
    if {![llength $best]} {
      puts [format "port register %s: %+.1f ps at SS, %+.1f ps at FF, no leaf within %s um and %s ps of the mean" \
        $pin {*}$offsets $eco_port_reach $eco_port_leaf_window]
      incr left
      continue
    }
    lassign $best net distance leaf_offset
    dict incr received [$net getName]
    puts [format "port register %s: %+.1f ps at SS, %+.1f ps at FF, to %s (%+.1f, %+.1f ps), %.1f um away" \
      $pin {*}$offsets [$net getName] {*}$leaf_offset $distance]
    incr moved
    if {$distance <= $eco_port_stub} {
      eco_move_clock_pin $iterm $net
    } else {
      dict lappend far [$net getName] $iterm
    }
  }

  # Registers further than eco_port_stub from their leaf are grouped by
  # place and each group gets a leaf of its own (eco_port_group_leaf).
  set groups 0
  set pending {}
  dict for {leaf_name iterms} $far {
    lappend pending {*}$iterms
  }
  while {[llength $pending]} {
    set first [lindex $pending 0]
    lassign [iterm_centre $first] fx fy
    set group {}
    set rest {}
    foreach iterm $pending {
      lassign [iterm_centre $iterm] x y
      if {abs($x - $fx) + abs($y - $fy) <= 2 * $eco_port_stub + 20} {
        lappend group $iterm
      } else {
        lappend rest $iterm
      }
    }
    eco_port_group_leaf $group [lindex $mean 0]
    incr groups
    set pending $rest
  }
  puts [format "port registers on %s: %d, mean %.1f ps at SS and %.1f ps at FF, %d moved (%d groups on leaves of their own), %d left" \
    $eco_port_clock [llength $ports] {*}$mean $moved $groups $left]
  return $moved
}

# A group of port registers far from every leaf near the mean gets a leaf
# buffer of its own at its centre, fed from the latest net of the tree whose
# buffer stands within eco_port_tap_reach um of that centre and which
# arrives at least eco_port_tap_lead ps ahead of the mean at SS, through
# delay buffers beside the leaf, added until the group's mean arrival at SS
# reaches the mean plus eco_port_group_target. Every new wire but the leaf's
# own is short, so the round's timing, which has no parasitics for new nets,
# reads the chain nearly as routed; a copy of a leaf buffer fed from its
# branch buffer 60 um away came 25 to 35 ps later once routed than the
# round had read it. The functional round trims each group once its wires
# are routed (eco_port_group_trim).
proc eco_port_group_mean {net} {
  set total 0.0
  set count 0
  foreach sink [$net getITerms] {
    if {![$sink isInputSignal]} {
      continue
    }
    set time [scene_mid_arrival [get_pins "[[$sink getInst] getName]/[[$sink getMTerm] getName]"] slow]
    if {$time ne ""} {
      set total [expr {$total + $time}]
      incr count
    }
  }
  return [expr {$count ? $total / $count : ""}]
}

proc eco_port_pad {leaf} {
  global eco_port_pad_cell
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  lassign [$leaf getLocation] x y
  set input [[$leaf findITerm A] getNet]
  $input setDoNotTouch 0
  insert_buffer -buffer_cell $eco_port_pad_cell -load_pins [get_pins [$leaf getName]/A] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name [$leaf getName]_pad -net_name [$leaf getName]_pad_net
  $input setDoNotTouch 1
  set new [[$leaf findITerm A] getNet]
  $new setSigType CLOCK
  $new setDoNotTouch 1
  eco_mark_net $input
  eco_mark_net $new
}

proc eco_port_group_leaf {iterms mean_slow} {
  global eco_port_tap_reach eco_port_tap_lead eco_port_group_target eco_port_leaf_cell eco_port_pad_limit
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set sx 0.0
  set sy 0.0
  foreach iterm $iterms {
    lassign [iterm_centre $iterm] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  set cx [expr {$sx / [llength $iterms]}]
  set cy [expr {$sy / [llength $iterms]}]
  set target [expr {$mean_slow + $eco_port_group_target}]
  set root [tree_root_of [[lindex $iterms 0] getNet]]
  set tap ""
  set tap_arrival -1e9
  foreach entry [tree_nets [$root getName]] {
    lassign $entry name arrival x y
    set net [$block findNet $name]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || abs($x - $cx) + abs($y - $cy) > $eco_port_tap_reach} {
      continue
    }
    set time [scene_mid_arrival [get_pins [$driver getName]/Y] slow]
    if {$time ne "" && $time <= $target - $eco_port_tap_lead && $time > $tap_arrival} {
      set tap $net
      set tap_arrival $time
    }
  }
  if {$tap eq ""} {
    error [format "eco_port_group_leaf: no tree net within %s um of (%.1f, %.1f) arrives %s ps ahead of %.1f ps" \
      $eco_port_tap_reach $cx $cy $eco_port_tap_lead $target]
  }
  set index 0
  while {[$block findInst clock_port_leaf_$index] ne "NULL"} {
    incr index
  }
  set name clock_port_leaf_$index
  set leaf [odb::dbInst_create $block [$db findMaster $eco_port_leaf_cell] $name]
  $leaf setLocation [expr {round($cx * $dbu)}] [expr {round($cy * $dbu)}]
  $leaf setPlacementStatus PLACED
  set leaf_net [odb::dbNet_create $block ${name}_net]
  $leaf_net setSigType CLOCK
  $tap setDoNotTouch 0
  [$leaf findITerm A] connect $tap
  $tap setDoNotTouch 1
  [$leaf findITerm Y] connect $leaf_net
  eco_mark_net $tap
  foreach iterm $iterms {
    eco_move_clock_pin $iterm $leaf_net
  }
  $leaf_net setDoNotTouch 1
  set pads 0
  while {1} {
    sta::find_timing_cmd 1
    set now [eco_port_group_mean $leaf_net]
    if {$now eq "" || $now >= $target || $pads >= $eco_port_pad_limit} {
      break
    }
    eco_port_pad $leaf
    incr pads
  }
  puts [format "port registers: %d on %s at (%.1f, %.1f), from %s at %.1f ps, %d delay buffers, %.1f ps at SS against the mean %.1f" \
    [llength $iterms] $name $cx $cy [$tap getName] $tap_arrival $pads $now $mean_slow]
}

# The functional round reads each group leaf's registers on their routed
# wires and adds delay buffers until they reach the mean plus
# eco_port_group_target at SS.
proc eco_port_group_trim {} {
  global eco_port_clock eco_port_group_target eco_port_pad_limit
  set block [ord::get_db_block]
  sta::find_timing_cmd 1
  set total 0.0
  set count 0
  foreach pin [register_clock_pins $eco_port_clock] {
    set time [scene_mid_arrival $pin slow]
    if {$time ne ""} {
      set total [expr {$total + $time}]
      incr count
    }
  }
  set mean [expr {$total / $count}]
  foreach leaf [$block getInsts] {
    if {![regexp {^clock_port_leaf_[0-9]+$} [$leaf getName]]} {
      continue
    }
    set net [[$leaf findITerm Y] getNet]
    set pads 0
    while {1} {
      sta::find_timing_cmd 1
      set now [eco_port_group_mean $net]
      if {$now eq "" || $now >= $mean + $eco_port_group_target || $pads >= $eco_port_pad_limit} {
        break
      }
      eco_port_pad $leaf
      incr pads
    }
    puts [format "port registers on %s: %+.1f ps at SS against the mean %.1f after %d more delay buffers" \
      [$leaf getName] [expr {$now - $mean}] $mean $pads]
  }
}

# ============================================================================
# scan_clk's feed to the receive clock muxes
# ============================================================================
# In shift mode each partition takes scan_clk at its core_clk pin from the
# core_clk trunk and at its rx_clk pin from its receive clock mux, and the
# partition is signed off with both pins at one arrival. scan_clk reaches
# the muxes as data in functional mode, so placement and design repair
# buffered it for slew alone, in one chain along the south strip on M2 and
# M3: on build S partition 3's rx_clk pin got scan_clk 169 ps after its
# core_clk pin at FF (82 to 126 ps for the others), and flat timing in
# shift mode read -33.6 ps of removal from its port_rst_n register into the
# receive side's reset synchronizer. The feed is rebuilt as one chain for
# each mux: from the first buffer after the port, along the rows to the top
# of the channel nearest the mux, down the channel, which has no rows, and
# along the south strip to the mux, a buffer at least every scan_feed_step
# um over rows. The shift round then pads each mux input to its target.

# Buffers between the port's first buffer and the listed loads that drive
# nothing else.
proc scan_feed_old_buffers {net} {
  global scan_feed_partitions
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set out [[$inst findITerm Y] getNet]
    if {$out eq "NULL"} {
      continue
    }
    set only 1
    foreach load [$out getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set load_inst [$load getInst]
      set pin "[$load_inst getName]/[[$load getMTerm] getName]"
      set listed [expr {$pin in [dict keys $scan_feed_partitions]}]
      if {!$listed && ![string match BUF* [[$load_inst getMaster] getName]]} {
        set only 0
      }
    }
    if {$only} {
      lappend found $inst {*}[scan_feed_old_buffers $out]
    }
  }
  return $found
}

proc scan_feed_place {inst x y} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
}

proc scan_clock_feed {} {
  global scan_clock_port scan_feed_cell scan_feed_step scan_feed_partitions
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set master [$db findMaster $scan_feed_cell]
  if {$master eq "NULL"} {
    error "scan_clock_feed: no cell $scan_feed_cell"
  }
  # The port's first buffer stays: it also feeds the core_clk and reg_clk
  # muxes.
  set port_net [[$block findBTerm $scan_clock_port] getNet]
  set root ""
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set root [$iterm getInst]
    }
  }
  if {$root eq ""} {
    error "scan_clock_feed: no buffer on $scan_clock_port"
  }
  set root_net [[$root findITerm Y] getNet]
  # The feed's nets are clock nets in shift mode: the global route gives a
  # net of type CLOCK the clock layers (M4 and up) whatever the mode read.
  $root_net setSigType CLOCK
  lassign [$root getLocation] rx ry
  set rx [expr {double($rx) / $dbu}]
  set ry [expr {double($ry) / $dbu}]

  # Take the old chain off. Its nets are dont_touch, as the tree's are.
  set removed 0
  $root_net setDoNotTouch 0
  foreach inst [lsort -unique [scan_feed_old_buffers $root_net]] {
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        $net setDoNotTouch 0
        eco_mark_net $net
        $iterm disconnect
        if {[$net getITermCount] == 0 && [$net getBTermCount] == 0} {
          odb::dbNet_destroy $net
        }
      }
    }
    odb::dbInst_destroy $inst
    incr removed
  }

  # The channels between the partitions and the band that they fill, which
  # has no rows.
  set edges {}
  set band_low 1e9
  set band_high -1e9
  foreach {load_pin partition} $scan_feed_partitions {
    set inst [$block findInst $partition]
    if {$inst eq "NULL"} {
      error "scan_clock_feed: no partition $partition"
    }
    set box [$inst getBBox]
    lappend edges [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]]
    set band_low [expr {min($band_low, double([$box yMin]) / $dbu)}]
    set band_high [expr {max($band_high, double([$box yMax]) / $dbu)}]
  }
  set edges [lsort -real -index 0 $edges]
  set scan_feed_channels {}
  for {set k 1} {$k < [llength $edges]} {incr k} {
    lappend scan_feed_channels [expr {([lindex $edges $k-1 1] + [lindex $edges $k 0]) / 2}]
  }
  if {![llength $scan_feed_channels]} {
    error "scan_clock_feed: no channel between the partitions"
  }
  set built 0
  set feed_nets {}
  foreach {load_pin partition} $scan_feed_partitions {
    set slash [string last / $load_pin]
    set mux [$block findInst [string range $load_pin 0 [expr {$slash - 1}]]]
    if {$mux eq "NULL"} {
      error "scan_clock_feed: no instance for $load_pin"
    }
    set load [$mux findITerm [string range $load_pin [expr {$slash + 1}] end]]
    if {[$load getNet] ne "NULL"} {
      eco_mark_net [$load getNet]
      [$load getNet] setDoNotTouch 0
      $load disconnect
    }
    lassign [$mux getLocation] mx my
    set mx [expr {double($mx) / $dbu}]
    set my [expr {double($my) / $dbu}]
    # The nearest channel to the mux.
    set channel [lindex $scan_feed_channels 0]
    foreach x $scan_feed_channels {
      if {abs($x - $mx) < abs($channel - $mx)} {
        set channel $x
      }
    }
    # Waypoints: along the rows above the band to the channel's top, then
    # past the band to the strip and along it to the mux.
    set points {}
    set top [expr {$band_high + 2.0}]
    set foot [expr {$band_low - 3.0}]
    set legs [list [list $rx $ry $channel $top] [list $channel $foot $mx $my]]
    foreach leg $legs {
      if {[llength $points]} {
        # The foot of the channel: the wire down the band is the only one
        # without a buffer at its end.
        lappend points [list $channel $foot]
      }
      lassign $leg x0 y0 x1 y1
      set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
      set steps [expr {max(1, int(ceil($length / $scan_feed_step)))}]
      for {set k 1} {$k <= $steps} {incr k} {
        set f [expr {double($k) / $steps}]
        # Along x first, then y.
        set along [expr {$f * $length}]
        set dx [expr {abs($x1 - $x0)}]
        if {$along <= $dx} {
          set x [expr {$x0 + ($x1 > $x0 ? 1 : -1) * $along}]
          set y $y0
        } else {
          set x $x1
          set y [expr {$y0 + ($y1 > $y0 ? 1 : -1) * ($along - $dx)}]
        }
        lappend points [list $x $y]
      }
    }
    set driver_net $root_net
    set index 0
    foreach point $points {
      lassign $point x y
      incr index
      set name [string map {. _ / _ [ _ ] _} "scan_feed_${partition}_$index"]
      set inst [odb::dbInst_create $block $master $name]
      scan_feed_place $inst $x $y
      set net [odb::dbNet_create $block ${name}_net]
      $net setSigType CLOCK
      lappend feed_nets $net
      [$inst findITerm A] connect $driver_net
      [$inst findITerm Y] connect $net
      eco_mark_net $driver_net
      set driver_net $net
      incr built
    }
    $load connect $driver_net
    eco_mark_net $driver_net
    puts [format "scan_clock_feed: %s by %d buffers down the channel at x = %.1f um" $load_pin [llength $points] $channel]
  }
  foreach net [concat [list $root_net] $feed_nets] {
    $net setDoNotTouch 1
  }
  puts "scan_clock_feed: $removed buffers of the old feed taken off, $built placed"
  return $built
}

# Pads each mux input in front until the partition's rx_clk pin gets
# scan_clk scan_feed_lead ps after its core_clk pin at FF (shift round,
# fast corner alone). Returns how many delay buffers it added.
proc scan_clock_pads {} {
  global scan_feed_partitions scan_feed_lead scan_feed_pad_cell scan_feed_pad_limit
  set block [ord::get_db_block]
  set added 0
  foreach {load_pin partition} $scan_feed_partitions {
    for {set k 0} {$k <= $scan_feed_pad_limit} {incr k} {
      sta::find_timing_cmd 1
      set core [pin_scene_arrivals [get_pins $partition/core_clk]]
      set rx [pin_scene_arrivals [get_pins $partition/rx_clk]]
      if {![dict exists $core fast min] || ![dict exists $rx fast min]} {
        error "scan_clock_pads: no scan_clk arrival at $partition's clock pins"
      }
      set lead [expr {[dict get $rx fast min] - [dict get $core fast min]}]
      puts [format "scan_clock_pads: %s rx_clk %.1f ps after core_clk at FF (target %s)" $partition $lead $scan_feed_lead]
      if {$lead >= $scan_feed_lead - 4 || $k == $scan_feed_pad_limit} {
        break
      }
      set slash [string last / $load_pin]
      set mux [$block findInst [string range $load_pin 0 [expr {$slash - 1}]]]
      lassign [$mux getLocation] mx my
      set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
      set name [string map {. _ / _} "scan_feed_pad_${partition}_$k"]
      set feed [[sta::sta_to_db_pin [get_pins $load_pin]] getNet]
      $feed setDoNotTouch 0
      insert_buffer -buffer_cell $scan_feed_pad_cell -load_pins [get_pins $load_pin] \
        -location [list [expr {double($mx) / $dbu}] [expr {double($my) / $dbu}]] \
        -buffer_name $name -net_name ${name}_net
      # insert_buffer may number the names it is given; the pad is the new
      # driver of the mux input.
      set pad ""
      foreach iterm [[[sta::sta_to_db_pin [get_pins $load_pin]] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          set pad [$iterm getInst]
        }
      }
      if {$pad eq "" || [[$pad getMaster] getName] ne $scan_feed_pad_cell} {
        error "scan_clock_pads: no $scan_feed_pad_cell in front of $load_pin after insert_buffer"
      }
      foreach iterm [$pad getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          eco_mark_net $net
          $net setDoNotTouch 1
        }
      }
      incr added
    }
    if {$lead > $scan_feed_lead + 40} {
      puts [format "scan_clock_pads: %s stays %.1f ps late against the target" $partition [expr {$lead - $scan_feed_lead}]]
    }
  }
  return $added
}

# ============================================================================
# Round hooks
# ============================================================================
proc eco_round_clock {} {
  eco_port_register_skew
  scan_clock_feed
}

proc eco_edits {mode} {
  if {$mode eq "func"} {
    eco_port_group_trim
  }
  if {$mode eq "shift"} {
    puts "scan_clock_pads: [scan_clock_pads] delay buffers in front of the receive clock muxes"
  }
}
