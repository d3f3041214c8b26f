# ============================================================================
# hold_sources.tcl : where a level's hold buffers start
# ============================================================================

source flow/load.tcl
read_physical_views
read_db $::env(DB)
set block [ord::get_db_block]

# Walk back through each hold buffer's chain to the first other cell or port
set sources {}
set total 0
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} {
    continue
  }
  incr total
  set source other
  set current $inst
  for {set step 0} {$step < 100} {incr step} {
    set net [[$current findITerm A] getNet]
    if {[llength [$net getBTerms]]} {
      set source "port [regsub {\[.*} [[lindex [$net getBTerms] 0] getName] {}]"
      break
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    if {![string match hold* [$driver getName]]} {
      set source "cell [regsub {\[.*} [$driver getName] {}]"
      break
    }
    set current $driver
  }
  dict incr sources $source
}
if {!$total} {
  error "hold_sources: no hold buffer in $::env(DB)"
}

# Report
puts "hold buffers: $total"
set ranked {}
dict for {source count} $sources {
  lappend ranked [list $count $source]
}
foreach entry [lrange [lsort -integer -decreasing -index 0 $ranked] 0 29] {
  puts [format "%6d  %s" {*}$entry]
}
