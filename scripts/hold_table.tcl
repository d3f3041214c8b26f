# ============================================================================
# hold_table.tcl : hold buffers of one level by the stage that inserted them
# ============================================================================
# Reads the level's stage databases in flow order (DBS, a list of stage
# names and .odb files) and counts the cells that the flow's hold repair
# names hold and a number, as the floorplan check does. Each buffer of the
# last database is given to the first stage whose database holds it. The
# last database gives the total and its share of the standard-cell area
# (fill and taps left out).
# Rows go to REPORT in the form
#   row LEVEL STAGE CELLS AREA_UM2
#   total LEVEL CELLS AREA_UM2 CELL_AREA_UM2 SHARE_PERCENT
# A missing database or one without any standard cell stops the script.

set level  $::env(LEVEL)
set report $::env(REPORT)
set stages $::env(DBS)
if {[llength $stages] < 2 || [llength $stages] % 2} {
  error "hold_table: DBS must list stage names and databases in pairs"
}

proc hold_cells {file} {
  if {![file exists $file]} {
    error "hold_table: no database $file"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  set block [[$db getChip] getBlock]
  set dbu [[$db getTech] getDbUnitsPerMicron]
  set cells [dict create]
  set logic 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER WELLTAP} || [string match TAPCELL* [$master getName]]} {
      continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set logic [expr {$logic + $area}]
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
      dict set cells [$inst getName] $area
    }
  }
  odb::dbDatabase_destroy $db
  if {$logic <= 0} {
    error "hold_table: $file has no standard cells"
  }
  return [list $cells $logic]
}

# Each buffer of the last database goes to the first stage that holds it,
# so the rows add up to the total; buffers that a later repair removed are
# not counted.
set found {}
foreach {stage file} $stages {
  lassign [hold_cells $file] cells logic
  lappend found $stage $cells
}
set out [open $report.tmp w]
set seen [dict create]
foreach {stage stage_cells} $found {
  set count 0
  set area 0.0
  dict for {name cell_area} $cells {
    if {![dict exists $seen $name] && [dict exists $stage_cells $name]} {
      dict set seen $name 1
      incr count
      set area [expr {$area + $cell_area}]
    }
  }
  puts $out [format "row %s %s %d %.1f" $level $stage $count $area]
}
set total 0.0
dict for {name cell_area} $cells {
  set total [expr {$total + $cell_area}]
}
if {[dict size $seen] != [dict size $cells]} {
  error "hold_table: [expr {[dict size $cells] - [dict size $seen]}] hold buffers of the last database are in no stage"
}
puts $out [format "total %s %d %.1f %.1f %.2f" $level [dict size $cells] $total $logic [expr {100.0 * $total / $logic}]]
close $out
file rename -force $report.tmp $report
puts [exec cat $report]
