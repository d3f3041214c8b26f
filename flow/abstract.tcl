# ============================================================================
# abstract.tcl : partition abstract and timing model
# ============================================================================

source flow/load.tcl

set view $::env(STAGE)
read_db $out_dir/6_place.odb

# ============================================================================
# Abstract
# ============================================================================
if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/$design.lef.tmp
  file rename -force $out_dir/$design.lef.tmp $out_dir/$design.lef
  exit
}

# ============================================================================
# Timing model
# ============================================================================
# One corner per session: with several loaded, every model takes the slow
# corner's clock-to-output. The SDC is read without set_driving_cell, which
# write_timing_model would count into every arc.
foreach lib [corner_libs $view] {
  read_liberty $lib
}
read_liberty $sram_lib

set sdc_copy $out_dir/$design.model.sdc
exec grep -v {^set_driving_cell} $sdc_func > $sdc_copy
read_checked_sdc $sdc_copy
source $platform_dir/setRC.tcl
estimate_parasitics -placement


write_timing_model -library_name ${design}_$view -cell_name $design $out_dir/${design}_$view.lib.tmp

# Until the partition has a clock tree, each clock port drives every register
# through one net, and the model would carry that net's delay (about 750 ps)
# as the block's clock insertion. The top then takes it off every output arc
# when it times with ideal clocks. The insertion groups are left out until the
# tree is built.
set source [open $out_dir/${design}_$view.lib.tmp]
set lines [split [read $source] \n]
close $source
set kept {}
set group {}
set depth 0
foreach line $lines {
  if {$depth == 0 && [regexp {^\s*timing\(\) \{\s*$} $line]} {
    set group [list $line]
    set depth 1
    continue
  }
  if {$depth > 0} {
    lappend group $line
    incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    if {$depth == 0 && ![regexp {_clock_tree_path;} [join $group \n]]} {
      lappend kept {*}$group
    }
    continue
  }
  lappend kept $line
}
set target [open $out_dir/${design}_$view.lib w]
puts -nonewline $target [join $kept \n]
close $target
file delete $out_dir/${design}_$view.lib.tmp
