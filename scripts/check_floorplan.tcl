# ============================================================================
# check_floorplan.tcl : placed level against floorplan and scan targets
# ============================================================================
# Run in openroad with DESIGN, SETTINGS (the flow's settings file) and DB (a
# placed database). The targets are the specification's and are held here,
# apart from the settings that they judge.

set design $::env(DESIGN)
source $::env(SETTINGS)
read_db $::env(DB)

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set failures {}
set passes   {}

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc judge {ok what} {
  global failures passes
  if {$ok} {
    lappend passes $what
  } else {
    lappend failures $what
  }
}

# ============================================================================
# Targets
# ============================================================================
set sram_master fakeregfile_128x64
if {$design eq "tgw_port"} {
  set target_top_layer   M6
  set target_utilization 0.54
  # The outline is sized for the routed cell area (settings: routed_growth),
  # so a routed partition (ROUTED=1) must land within 2 points of the target.
  # A placed one has not yet got its tree, repairs and hold buffers: it must
  # lie at most 8 points below the target and not above it.
  if {[info exists ::env(ROUTED)] && $::env(ROUTED) eq "1"} {
    set utilization_low  0.02
    set utilization_high 0.02
  } else {
    set utilization_low  0.08
    set utilization_high 0.0
  }
} else {
  set target_top_layer   M7
  set target_aspect      3.0
  set aspect_tolerance   0.3
  set max_channel        12.0
}
set layer_order {M1 M2 M3 M4 M5 M6 M7 M8 M9}

# ============================================================================
# Outline and utilization
# ============================================================================
set die  [$block getDieArea]
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]

# Fill cells are left out, so that a finished layout reads as placed.
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    continue
  }
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set measured [expr {$cell_area / $core_area}]

if {$design eq "tgw_port"} {
  judge [expr {$measured >= $target_utilization - $utilization_low && $measured <= $target_utilization + $utilization_high}] \
    [format "utilization %.3f, target %.2f, %.2f below to %.2f above" $measured $target_utilization $utilization_low $utilization_high]
  judge [expr {$utilization == $target_utilization}] \
    [format "settings size the outline at %.2f utilization, target %.2f" $utilization $target_utilization]
} else {
  set aspect [expr {double([$die dx]) / [$die dy]}]
  judge [expr {abs($aspect - $target_aspect) <= $aspect_tolerance}] \
    [format "aspect ratio %.2f, target %.1f within %.1f" $aspect $target_aspect $aspect_tolerance]
}

# ============================================================================
# Routing layers
# ============================================================================
set top_index [lsearch $layer_order $target_top_layer]
judge [expr {[lsearch $layer_order $max_route_layer] == $top_index}] \
  "routing layers: settings route up to $max_route_layer, target $target_top_layer"
judge [expr {[lsearch $layer_order $pdn_pin_layer] <= $top_index}] \
  "routing layers: supply pins on $pdn_pin_layer, at most $target_top_layer"

proc box_layer {box} {
  if {![$box isVia]} {
    return [[$box getTechLayer] getName]
  }
  set via [$box getTechVia]
  if {$via eq "NULL"} {
    set via [$box getBlockVia]
  }
  return [[$via getTopLayer] getName]
}

set high_shapes 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[lsearch $layer_order [box_layer $box]] > $top_index} {
        incr high_shapes
      }
    }
  }
}
judge [expr {$high_shapes == 0}] "routing layers: $high_shapes supply shapes above $target_top_layer"

set high_pins 0
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[lsearch $layer_order [[$box getTechLayer] getName]] > $top_index} {
        incr high_pins
      }
    }
  }
}
judge [expr {$high_pins == 0}] "routing layers: $high_pins pins above $target_top_layer"

# ============================================================================
# Pins
# ============================================================================
# Each port's pin lies on the target edge, within the target span.
proc pin_side {bterm} {
  global block
  set die [$block getDieArea]
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$box yMin] <= [$die yMin]} { return [list south $x] }
  if {[$box yMax] >= [$die yMax]} { return [list north $x] }
  if {[$box xMin] <= [$die xMin]} { return [list west $y] }
  if {[$box xMax] >= [$die xMax]} { return [list east $y] }
  return [list inside $x]
}

# Edge, span as fractions from west, and port patterns; first match wins.
if {$design eq "tgw_port"} {
  set pin_targets {
    {south 0.0 0.5 {rx_clk rx_rst_n rdi_rx_*}}
    {south 0.5 1.0 {rdi_tx_*}}
    {north 0.0 0.5 {ing_*}}
    {north 0.5 1.0 {egr_*}}
    {north 0.0 1.0 {*}}
  }
} else {
  set pin_targets {}
  foreach port {0 1 2 3} {
    set box [[$block findInst u_port$port] getBBox]
    set from [expr {double([$box xMin] - [$die xMin]) / [$die dx]}]
    set to   [expr {double([$box xMax] - [$die xMin]) / [$die dx]}]
    # Each partition's four scan outputs leave beside it (specification,
    # scan section); the top's own chains end on the east edge.
    set patterns [list rdi${port}_* rx_clk$port rx_rst_n$port]
    foreach chain {0 1 2 3} {
      lappend patterns [format {scan_out\[%d\]} [expr {4 * $port + $chain}]]
    }
    lappend pin_targets [list south $from $to $patterns]
  }
  lappend pin_targets {west 0.0 1.0 {test_mode scan_en scan_in*}}
  lappend pin_targets {east 0.0 1.0 {scan_out*}}
  lappend pin_targets {north 0.0 1.0 {*}}
}

set misplaced {}
set checked 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  foreach target $pin_targets {
    lassign $target edge from to patterns
    set hit 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set hit 1
        break
      }
    }
    if {!$hit} {
      continue
    }
    lassign [pin_side $bterm] side position
    set span [expr {$edge in {north south} ? [$die dx] : [$die dy]}]
    set origin [expr {$edge in {north south} ? [$die xMin] : [$die yMin]}]
    set fraction [expr {double($position - $origin) / $span}]
    if {$side ne $edge || $fraction < $from || $fraction > $to} {
      lappend misplaced "$name ($side, [format %.2f $fraction])"
    }
    incr checked
    break
  }
}
judge [expr {![llength $misplaced]}] \
  "pins: $checked ports on their edges, misplaced: [lrange $misplaced 0 9]"

# ============================================================================
# Macros, halos and keep-outs
# ============================================================================
proc macros_of {master_name} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  set sorted {}
  foreach entry [lsort -dictionary -index 0 $found] {
    lappend sorted [lindex $entry 1]
  }
  return $sorted
}

set srams [macros_of $sram_master]
set grid_x 0.054
if {$design eq "tgw_port"} {
  judge [expr {[llength $srams] == 2}] "macros: [llength $srams] retry SRAMs, target 2"
  set previous_top [$core yMin]
  foreach sram $srams {
    set box [$sram getBBox]
    judge [expr {[$sram getOrient] eq "R0"}] "macros: [$sram getName] is [$sram getOrient], target R0 with pins west"
    judge [expr {[um [expr {[$core xMax] - [$box xMax]}]] >= 0 && [um [expr {[$core xMax] - [$box xMax]}]] < $grid_x}] \
      "macros: [$sram getName] flush with the east core edge"
    judge [expr {[um [expr {[$box yMin] - $previous_top}]] <= 5.0}] \
      "macros: [$sram getName] stacked from the south-east corner"
    set previous_top [$box yMax]
  }
} else {
  judge [expr {[llength $srams] == 2}] "macros: [llength $srams] stitch SRAMs, target 2"
  set centre [expr {([$core xMin] + [$core xMax]) / 2}]
  foreach sram $srams {
    set box [$sram getBBox]
    judge [expr {[um [expr {[$core yMax] - [$box yMax]}]] >= 0 && [um [expr {[$core yMax] - [$box yMax]}]] < 0.1}] \
      "macros: [$sram getName] flush with the north core edge"
    judge [expr {[um [expr {abs(([$box xMin] + [$box xMax]) / 2 - $centre)}]] < 20.0}] \
      "macros: [$sram getName] within 20 um of the centre line"
    set facing [expr {[$sram getOrient] in {R0 MX} ? "west" : "east"}]
    set side   [expr {([$box xMin] + [$box xMax]) / 2 < $centre ? "west" : "east"}]
    judge [expr {$facing eq $side}] "macros: [$sram getName] pins face $facing, out towards the logic on the $side"
  }

  # Partitions in a row on the south edge, port 0 west, channels at most 12 um.
  set previous {}
  foreach port {0 1 2 3} {
    set inst [$block findInst u_port$port]
    if {$inst eq "NULL"} {
      judge 0 "macros: no partition u_port$port"
      continue
    }
    set box [$inst getBBox]
    judge [expr {[um [expr {[$box yMin] - [$core yMin]}]] < 10.0}] "macros: u_port$port on the south edge"
    if {$previous ne ""} {
      set channel [um [expr {[$box xMin] - [$previous xMax]}]]
      judge [expr {$channel > 0 && $channel <= $max_channel}] \
        [format "macros: channel west of u_port%d is %.2f um, at most %.0f" $port $channel $max_channel]
    }
    set previous $box
  }
}

# Every macro has a hard placement blockage around it, and no cell sits in it.
set blockages {}
foreach blockage [$block getBlockages] {
  lappend blockages [$blockage getBBox]
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set halo [expr {round($macro_halo * $dbu)}]
  set covered 0
  foreach blockage $blockages {
    if {[$blockage xMin] <= [$box xMin] - $halo && [$blockage yMin] <= [$box yMin] - $halo &&
        [$blockage xMax] >= [$box xMax] + $halo && [$blockage yMax] >= [$box yMax] + $halo} {
      set covered 1
    }
    # A halo may stop at the core edge.
    if {!$covered && [$blockage xMin] <= max([$box xMin] - $halo, [$core xMin]) &&
        [$blockage yMin] <= max([$box yMin] - $halo, [$core yMin]) &&
        [$blockage xMax] >= min([$box xMax] + $halo, [$core xMax]) &&
        [$blockage yMax] >= min([$box yMax] + $halo, [$core yMax])} {
      set covered 1
    }
  }
  judge $covered "keep-outs: halo of $macro_halo um around [$inst getName]"
}

set intruders 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach blockage $blockages {
    if {[$box xMin] < [$blockage xMax] && [$blockage xMin] < [$box xMax] &&
        [$box yMin] < [$blockage yMax] && [$blockage yMin] < [$box yMax]} {
      incr intruders
      break
    }
  }
}
judge [expr {$intruders == 0}] "keep-outs: $intruders cells inside halos and channel blockages"

# ============================================================================
# Threshold voltage and hold buffers
# ============================================================================
# Shares of the standard-cell area, fill and taps left out. Hold buffers are
# the cells that the flow's hold repair names holdN and the top's ECO rounds
# hold_branch_N (flow/eco_branch.tcl).
set max_slvt_share 0.35
set max_hold_share 0.08
set logic_area 0.0
set slvt_area  0.0
set hold_area  0.0
set hold_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER WELLTAP} || [string match TAPCELL* [$master getName]]} {
    continue
  }
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set logic_area [expr {$logic_area + $area}]
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    set slvt_area [expr {$slvt_area + $area}]
  }
  if {[regexp {^hold([0-9]+|_branch_[0-9_]+)$} [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_cells
  }
}
if {$logic_area <= 0} {
  judge 0 "threshold voltage: no standard cells"
} else {
  set slvt_share [expr {$slvt_area / $logic_area}]
  set hold_share [expr {$hold_area / $logic_area}]
  judge [expr {$slvt_share <= $max_slvt_share}] \
    [format "threshold voltage: SLVT %.1f%% of %.1f um2, at most %.0f%%" [expr {100 * $slvt_share}] $logic_area [expr {100 * $max_slvt_share}]]
  judge [expr {$hold_share < $max_hold_share}] \
    [format "hold buffers: %d cells, %.1f um2, %.2f%% of the cell area, under %.0f%%" $hold_cells $hold_area [expr {100 * $hold_share}] [expr {100 * $max_hold_share}]]
}

# ============================================================================
# Scan
# ============================================================================
# Nets of the scan enable tree: scan_en and every net behind buffers on it.
set enable_nets {}
set pending [list [$block findNet scan_en]]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {$net eq "NULL" || [dict exists $enable_nets [$net getName]]} {
    continue
  }
  dict set enable_nets [$net getName] 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      lappend pending [[$inst findITerm Y] getNet]
    }
  }
}

set plain 0
set scan 0
set loose 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match DFFHQN* $name]} {
    incr plain
  } elseif {[string match SDFH* $name]} {
    incr scan
    set net [[$inst findITerm SE] getNet]
    if {$net eq "NULL" || ![dict exists $enable_nets [$net getName]]} {
      incr loose
    }
  }
}
judge [expr {$plain == 0 && $scan > 0}] "scan: $scan SDFH flops, $plain DFFHQN flops left"
judge [expr {$loose == 0}] "scan: $loose scan flops with SE off the scan_en tree"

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
  puts "floorplan check: FAIL ([llength $failures] of [expr {[llength $passes] + [llength $failures]}])"
  exit 1
}
puts "floorplan check: PASS ([llength $passes] items)"
