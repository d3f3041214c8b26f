# ============================================================================
# density_map.tcl : partition placement density against planned regions
# ============================================================================
# Run in openroad with DB (a placed partition database), REGIONS (a file of
# planned regions) and REPORT (the map and verdict to write).

read_db $::env(DB)
source $::env(REGIONS)

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_x [$core xMin]
set core_y [$core yMin]
set core_w [$core dx]
set core_h [$core dy]

set report [open $::env(REPORT) w]
proc say {line} {
  global report
  puts $line
  puts $report $line
}

# ============================================================================
# Density map
# ============================================================================
# Standard-cell area in each bin, against the bin's free area. Macros and
# their halos count as full.
set columns $map_columns
set rows    $map_rows
for {set i 0} {$i < $columns * $rows} {incr i} {
  set cell_area($i)  0.0
  set macro_area($i) 0.0
}
set bin_w [expr {double($core_w) / $columns}]
set bin_h [expr {double($core_h) / $rows}]

proc add_area {array_name x0 y0 x1 y1} {
  upvar #0 $array_name area
  global core_x core_y bin_w bin_h columns rows
  set c0 [expr {max(0, int(($x0 - $core_x) / $bin_w))}]
  set c1 [expr {min($columns - 1, int(($x1 - 1 - $core_x) / $bin_w))}]
  set r0 [expr {max(0, int(($y0 - $core_y) / $bin_h))}]
  set r1 [expr {min($rows - 1, int(($y1 - 1 - $core_y) / $bin_h))}]
  for {set r $r0} {$r <= $r1} {incr r} {
    for {set c $c0} {$c <= $c1} {incr c} {
      set bx0 [expr {$core_x + $c * $bin_w}]
      set by0 [expr {$core_y + $r * $bin_h}]
      set dx [expr {min($x1, $bx0 + $bin_w) - max($x0, $bx0)}]
      set dy [expr {min($y1, $by0 + $bin_h) - max($y0, $by0)}]
      if {$dx > 0 && $dy > 0} {
        set area([expr {$r * $columns + $c}]) [expr {$area([expr {$r * $columns + $c}]) + double($dx) * $dy}]
      }
    }
  }
}

set placed 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    add_area macro_area [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  } else {
    add_area cell_area [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    incr placed
  }
}
if {$placed == 0} {
  error "density map: no placed cells in $::env(DB)"
}

say "density map of $::env(DB), [format %.1f [expr {$bin_w / $dbu}]] x [format %.1f [expr {$bin_h / $dbu}]] um bins, north at the top"
say "(standard-cell area over the bin's area outside macros, percent; ## is a macro)"
set worst 0.0
set worst_bin ""
for {set r [expr {$rows - 1}]} {$r >= 0} {incr r -1} {
  set line ""
  for {set c 0} {$c < $columns} {incr c} {
    set i [expr {$r * $columns + $c}]
    set free [expr {$bin_w * $bin_h - $macro_area($i)}]
    if {$free < 0.2 * $bin_w * $bin_h} {
      append line "  ##"
      continue
    }
    set density [expr {$cell_area($i) / $free}]
    append line [format " %3.0f" [expr {100 * $density}]]
    if {$density > $worst} {
      set worst $density
      set worst_bin "column $c, row $r"
    }
  }
  say $line
}

# ============================================================================
# Units against planned regions
# ============================================================================
# Only flops keep their unit's name after flat synthesis, so each unit is
# placed by its flops. A region is given as fractions of the core, from the
# south-west corner.
set failures {}
set flops_seen 0
foreach region $planned_regions {
  lassign $region unit x0 y0 x1 y1 wanted
  set inside 0
  set total  0
  set sum_x  0.0
  set sum_y  0.0
  foreach inst [$block getInsts] {
    if {![string match "${unit}.*" [$inst getName]] || ![[$inst getMaster] isSequential]} {
      continue
    }
    lassign [$inst getLocation] x y
    set fx [expr {double($x - $core_x) / $core_w}]
    set fy [expr {double($y - $core_y) / $core_h}]
    set sum_x [expr {$sum_x + $fx}]
    set sum_y [expr {$sum_y + $fy}]
    incr total
    if {$fx >= $x0 && $fx <= $x1 && $fy >= $y0 && $fy <= $y1} {
      incr inside
    }
  }
  incr flops_seen $total
  if {$total == 0} {
    lappend failures "$unit has no flops"
    say [format "%-16s no flops found" $unit]
    continue
  }
  set share [expr {double($inside) / $total}]
  set verdict [expr {$share >= $wanted ? "ok" : "MISS"}]
  say [format "%-16s %6d flops, centre (%.2f, %.2f), %5.1f%% inside x %.2f-%.2f y %.2f-%.2f, wanted %.0f%%  %s" \
    $unit $total [expr {$sum_x / $total}] [expr {$sum_y / $total}] [expr {100 * $share}] \
    $x0 $x1 $y0 $y1 [expr {100 * $wanted}] $verdict]
  if {$verdict ne "ok"} {
    lappend failures "$unit [format %.1f [expr {100 * $share}]]% inside its region"
  }
}

say [format "worst bin %.1f%% (%s), limit %.0f%%" [expr {100 * $worst}] $worst_bin [expr {100 * $max_bin_density}]]
if {$worst > $max_bin_density} {
  lappend failures [format "bin density %.1f%%" [expr {100 * $worst}]]
}

if {[llength $failures]} {
  say "density map: FAIL: [join $failures {; }]"
} else {
  say "density map: PASS"
}
close $report
