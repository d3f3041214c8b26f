# ============================================================================
# regions.tcl : placement regions for named units
# ============================================================================
# Each entry of unit_regions names a region by fractions of the core and the
# instance patterns kept inside it. The region is inclusive, so other cells
# may still share it. Only flops keep their unit's name after flat synthesis,
# and their logic follows them.

if {![info exists unit_regions]} {
  set unit_regions {}
}

set core [$block getCoreArea]
foreach entry $unit_regions {
  lassign $entry name x0 y0 x1 y1 patterns
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region \
    [expr {[$core xMin] + round($x0 * [$core dx])}] [expr {[$core yMin] + round($y0 * [$core dy])}] \
    [expr {[$core xMin] + round($x1 * [$core dx])}] [expr {[$core yMin] + round($y1 * [$core dy])}]
  set group [odb::dbGroup_create $region $name]

  set members 0
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        $group addInst $inst
        incr members
        break
      }
    }
  }
  if {$members == 0} {
    error "regions: $name matches no instance"
  }

  # Logic that feeds only the region's cells joins it, so that the flops do
  # not line the region's edge with their logic left outside.
  set inside {}
  foreach inst [$group getInsts] {
    dict set inside [$inst getName] 1
  }
  set pending [$group getInsts]
  set flops $members
  while {[llength $pending]} {
    set inst [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [set net [$iterm getNet]] eq "NULL"} {
        continue
      }
      foreach source [$net getITerms] {
        if {![$source isOutputSignal]} {
          continue
        }
        set driver [$source getInst]
        set master [$driver getMaster]
        if {[dict exists $inside [$driver getName]] || [$master isSequential] || [$master isBlock]} {
          continue
        }
        set feeds_only_region 1
        foreach output [$driver getITerms] {
          if {![$output isOutputSignal] || [set out_net [$output getNet]] eq "NULL"} {
            continue
          }
          foreach sink [$out_net getITerms] {
            if {[$sink isInputSignal] && ![dict exists $inside [[$sink getInst] getName]]} {
              set feeds_only_region 0
            }
          }
          if {[llength [$out_net getBTerms]]} {
            set feeds_only_region 0
          }
        }
        if {$feeds_only_region} {
          dict set inside [$driver getName] 1
          $group addInst $driver
          lappend pending $driver
          incr members
        }
      }
    }
  }
  puts "regions: $name holds $flops named instances and [expr {$members - $flops}] cells of their fan-in logic"
}
