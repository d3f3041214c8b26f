# ============================================================================
# clock.tcl : clock arrival, macro clock pins and offsets
# ============================================================================

# ---------------------------------------------------------------- arrivals
# Latest arrival of a rising clock at a pin, in ps, over the loaded corners.
proc pin_arrival {pin_name} {
  set pin [get_pins $pin_name]
  set vertex [lindex [$pin vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if {$path eq "NULL"} {
    return ""
  }
  return [expr {[$path arrival] * 1e12}]
}

# Clock pins of the registers on one clock, without clock gates and macros.
proc register_clock_pins {clock} {
  set pins {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match ICG* $master] || [string match fakeregfile* $master] || [string match tgw_* $master]} {
      continue
    }
    lappend pins $pin
  }
  return $pins
}

proc mean_register_arrival {clock} {
  sta::find_timing_cmd 1
  set total 0.0
  set count 0
  foreach pin [register_clock_pins $clock] {
    set arrival [pin_arrival [get_full_name $pin]]
    if {$arrival eq ""} {
      continue
    }
    set total [expr {$total + $arrival}]
    incr count
  }
  return [expr {$count ? $total / $count : 0.0}]
}

# Rising-edge clock arrival at a pin for each scene and side, in ps, as
# {scene {min ps max ps}}.
proc pin_scene_arrivals {pin} {
  set vertex [lindex [$pin vertices] 0]
  set found {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ \S+ \^ \(clock prop} [$path tag] -> scene]} {
        continue
      }
      set time [expr {[$path arrival] * 1e12}]
      if {[dict exists $found $scene $side]} {
        set time [expr {$side eq "min" ? min($time, [dict get $found $scene $side]) : max($time, [dict get $found $scene $side])}]
      }
      dict set found $scene $side $time
    }
    $paths finish
  }
  return $found
}

# One line for each clock and corner: register count, insertion and spread.
proc report_clock_arrivals {clocks} {
  sta::find_timing_cmd 1
  foreach clock $clocks {
    set pins [register_clock_pins $clock]
    foreach scene {slow fast} {
      set low 1e9
      set high -1e9
      set total 0.0
      set count 0
      foreach pin $pins {
        set arrivals [pin_scene_arrivals $pin]
        if {![dict exists $arrivals $scene max]} {
          continue
        }
        set early [dict get $arrivals $scene min]
        set late  [dict get $arrivals $scene max]
        set low   [expr {min($low, $early)}]
        set high  [expr {max($high, $late)}]
        set total [expr {$total + ($early + $late) / 2}]
        incr count
      }
      if {!$count} {
        puts [format "clock %-9s %-5s no propagated registers" $clock $scene]
        continue
      }
      puts [format "clock %-9s %-5s registers %6d  insertion min %6.1f mean %6.1f max %6.1f  spread %6.1f ps" \
        $clock $scene $count $low [expr {$total / $count}] $high [expr {$high - $low}]]
    }
  }
}

# ---------------------------------------------------------------- macro clock pins
# The tree builder puts macros on a tree of their own and clocks them well
# before the registers, so their clock pins are taken off before the tree
# and hung on the register tree after it.
proc detach_macro_clocks {master_name pin_names} {
  set block [ord::get_db_block]
  set detached {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} {
      continue
    }
    foreach pin_name $pin_names {
      set iterm [$inst findITerm $pin_name]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      lappend detached [list [$inst getName] $pin_name [$net getName]]
      $iterm disconnect
    }
  }
  return $detached
}

# Nets of the clock tree under a root net, each with its driver's arrival
# and location in um.
proc tree_nets {root_net} {
  sta::find_timing_cmd 1
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set found {}
  set queue [list $root_net]
  while {[llength $queue]} {
    set net [$block findNet [lindex $queue 0]]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] && ![string match CLK* [[$iterm getMTerm] getName]] && [[$iterm getMTerm] getName] ne "A"} {
        continue
      }
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]] || [[$iterm getMTerm] getName] ne "A"} {
        continue
      }
      set output [$inst findITerm Y]
      set out_net [$output getNet]
      if {$out_net eq "NULL"} {
        continue
      }
      lassign [$inst getLocation] x y
      set arrival [pin_arrival "[$inst getName]/Y"]
      lappend found [list [$out_net getName] $arrival [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
      lappend queue [$out_net getName]
    }
  }
  return $found
}

# Each detached macro gets a buffer of its own next to its clock pins, so
# that their 25 fF load stays off the tree. The buffer is then tried on the
# tree nets whose arrival lies nearest the register mean less the advance,
# and kept where the macro's arrival comes closest.
proc attach_macro_clocks {detached clock root_net advance buffer_cell} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  estimate_parasitics -placement
  set mean [mean_register_arrival $clock]
  set target [expr {$mean - $advance}]
  set candidates [tree_nets $root_net]

  set macros {}
  foreach entry $detached {
    lassign $entry inst_name pin_name net_name
    if {$net_name eq $root_net} {
      dict lappend macros $inst_name $pin_name
    }
  }

  set index 0
  set chosen {}
  dict for {inst_name pin_names} $macros {
    set inst [$block findInst $inst_name]
    set pins {}
    set px 0
    set py 0
    foreach pin_name $pin_names {
      set iterm [$inst findITerm $pin_name]
      connect_pin $root_net $inst_name/$pin_name
      lappend pins [get_pins $inst_name/$pin_name]
      set box [$iterm getBBox]
      set px [expr {$px + ([$box xMin] + [$box xMax]) / 2.0 / $dbu / [llength $pin_names]}]
      set py [expr {$py + ([$box yMin] + [$box yMax]) / 2.0 / $dbu / [llength $pin_names]}]
    }
    set side [expr {[[$inst getBBox] xMin] / double($dbu) < $px - 1.0 ? 5.0 : -5.0}]
    set buffer_name macro_clock_buffer_$index
    estimate_parasitics -placement
    insert_buffer -buffer_cell $buffer_cell -net $root_net -load_pins $pins \
      -location [list [expr {$px + $side}] $py] -buffer_name $buffer_name -net_name macro_clock_net_$index
    incr index
    foreach iterm [[[$inst findITerm [lindex $pin_names 0]] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set buffer_name [[$iterm getInst] getName]
      }
    }
    set current $root_net
    set probe $inst_name/[lindex $pin_names 0]

    set ranked {}
    foreach candidate $candidates {
      lassign $candidate net_name arrival x y
      if {$arrival eq ""} {
        continue
      }
      lappend ranked [list [expr {abs($arrival + 25.0 - $target) + 0.5 * (abs($x - $px) + abs($y - $py))}] $net_name]
    }
    set best $root_net
    set best_error 1e9
    foreach entry [lrange [lsort -real -index 0 $ranked] 0 7] {
      set net_name [lindex $entry 1]
      disconnect_pin $current $buffer_name/A
      connect_pin $net_name $buffer_name/A
      set current $net_name
      estimate_parasitics -placement
      sta::find_timing_cmd 1
      set arrival [pin_arrival $probe]
      if {$arrival eq ""} {
        continue
      }
      set error [expr {abs($arrival - $target)}]
      if {$error < $best_error} {
        set best_error $error
        set best $net_name
      }
    }
    disconnect_pin $current $buffer_name/A
    connect_pin $best $buffer_name/A
    dict set chosen $inst_name $best
  }
  estimate_parasitics -placement
  puts [format "clock %s: register mean %.1f ps, macro target %.1f ps" $clock $mean $target]
  dict for {inst_name net_name} $chosen {
    puts [format "  %-32s buffered from %s" $inst_name $net_name]
  }
  return $chosen
}

# Clock offset of each pin against the register mean, in ps.
proc report_offsets {clock pins} {
  sta::find_timing_cmd 1
  set mean [mean_register_arrival $clock]
  foreach pin $pins {
    set arrival [pin_arrival $pin]
    puts [format "offset %-9s %-48s arrival %6.1f  mean %6.1f  offset %+6.1f ps" $clock $pin $arrival $mean [expr {$arrival - $mean}]]
  }
}

# ---------------------------------------------------------------- slack summary
proc report_scene_slacks {} {
  foreach scene {slow fast} {
    set handle [sta::find_scene $scene]
    puts [format "slack %-5s setup %7.1f ps  hold %7.1f ps" $scene \
      [expr {[sta::worst_slack_scene $handle max] * 1e12}] [expr {[sta::worst_slack_scene $handle min] * 1e12}]]
  }
}

# ---------------------------------------------------------------- register offsets
# Moves the pins (timer pin objects) onto root_net and returns their centre
# in um.
proc gather_pins {pins root_net} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set root [$block findNet $root_net]
  set px 0.0
  set py 0.0
  foreach pin $pins {
    set iterm [sta::sta_to_db_pin $pin]
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
    $iterm connect $root
    set box [$iterm getBBox]
    set px [expr {$px + ([$box xMin] + [$box xMax]) / 2.0 / $dbu / [llength $pins]}]
    set py [expr {$py + ([$box yMin] + [$box yMax]) / 2.0 / $dbu / [llength $pins]}]
  }
  return [list $px $py]
}

proc try_buffer_inputs {buffer_name probe target candidates px py} {
  set ranked {}
  foreach candidate $candidates {
    lassign $candidate net_name arrival x y
    if {$arrival eq ""} {
      continue
    }
    lappend ranked [list [expr {abs($arrival + 25.0 - $target) + 0.5 * (abs($x - $px) + abs($y - $py))}] $net_name]
  }
  set block [ord::get_db_block]
  set current [[[[$block findInst $buffer_name] findITerm A] getNet] getName]
  set best $current
  set best_error 1e9
  foreach entry [lrange [lsort -real -index 0 $ranked] 0 9] {
    set net_name [lindex $entry 1]
    disconnect_pin $current $buffer_name/A
    connect_pin $net_name $buffer_name/A
    set current $net_name
    estimate_parasitics -placement
    sta::find_timing_cmd 1
    set path [sta::vertex_worst_arrival_path_rf [lindex [$probe vertices] 0] rise max]
    if {$path eq "NULL"} {
      continue
    }
    set arrival [expr {[$path arrival] * 1e12}]
    set error [expr {abs($arrival - $target)}]
    if {$error < $best_error} {
      set best_error $error
      set best $net_name
    }
  }
  disconnect_pin $current $buffer_name/A
  connect_pin $best $buffer_name/A
  return $best
}

# Inserts a buffer between root_net and the pins, placed at their centre
# (moved off a macro by side um), and returns the buffer's name and place.
proc buffer_pins {pins root_net buffer_cell name side} {
  lassign [gather_pins $pins $root_net] px py
  estimate_parasitics -placement
  insert_buffer -buffer_cell $buffer_cell -net $root_net -load_pins $pins \
    -location [list [expr {$px + $side}] $py] -buffer_name $name -net_name ${name}_net
  set net [[sta::sta_to_db_pin [lindex $pins 0]] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set buffer_name [[$iterm getInst] getName]
    }
  }
  return [list $buffer_name $px $py]
}

# Worst setup slack, in ps, of the paths through the given pins.
proc worst_path_slack {direction pins} {
  sta::redirect_string_begin
  report_checks -path_delay max -$direction $pins -format end -group_path_count 1 -digits 1
  set text [sta::redirect_string_end]
  set worst ""
  foreach line [split $text \n] {
    if {[regexp {\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)} $line -> required actual slack]} {
      set worst [expr {$worst eq "" ? $slack : min($worst, $slack)}]
    }
  }
  if {$worst eq ""} {
    error "worst_path_slack: no path $direction [llength $pins] pins"
  }
  return $worst
}

# Each group of registers (an instance name pattern and an offset in ps,
# positive for later) is clocked through a buffer of its own, hung on the
# tree net that brings it nearest the register mean plus the offset. An
# offset of "auto" splits the difference between the worst setup slack into
# the group and out of it, within the limit.
proc offset_registers {clock root_net groups buffer_cell limit} {
  estimate_parasitics -placement
  set mean [mean_register_arrival $clock]
  set candidates [tree_nets $root_net]
  set index 0
  foreach group $groups {
    lassign $group pattern offset
    set pins {}
    set data {}
    foreach pin [get_pins -of_objects [get_cells $pattern]] {
      set name [get_property $pin lib_pin_name]
      if {$name eq "CLK"} {
        lappend pins $pin
      } elseif {$name in {D SI}} {
        lappend data $pin
      }
    }
    if {![llength $pins]} {
      error "offset_registers: $pattern matches no register"
    }
    if {$offset eq "auto"} {
      set into [worst_path_slack to $data]
      set out_of [worst_path_slack from $pins]
      set offset [expr {max(-$limit, min($limit, ($out_of - $into) / 2.0))}]
      puts [format "clock %s: %s slack in %.1f ps, out %.1f ps, offset %+.1f ps" $clock $pattern $into $out_of $offset]
    }
    lassign [buffer_pins $pins $root_net $buffer_cell offset_clock_buffer_$index 0.0] buffer_name px py
    incr index
    set target [expr {$mean + $offset}]
    set net [try_buffer_inputs $buffer_name [lindex $pins 0] $target $candidates $px $py]
    puts [format "clock %s: %d registers %s, target %+.1f ps, buffered from %s" $clock [llength $pins] $pattern $offset $net]
  }
}
