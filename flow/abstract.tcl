# ============================================================================
# abstract.tcl : partition abstract and timing model
# ============================================================================

source flow/load.tcl

set view $::env(STAGE)
read_db $out_dir/final.odb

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
# write_timing_model would count into every arc. The clock tree is built, so
# the model keeps its insertion delay.
foreach lib [corner_libs $view] {
  read_liberty $lib
}
read_liberty $sram_lib

set sdc_copy $out_dir/$design.model.sdc
exec grep -v {^set_driving_cell} $sdc_func > $sdc_copy
set ::clock_tree_built 1
read_checked_sdc $sdc_copy
read_spef $out_dir/final.spef

write_timing_model -library_name ${design}_$view -cell_name $design $out_dir/${design}_$view.lib.tmp
file rename -force $out_dir/${design}_$view.lib.tmp $out_dir/${design}_$view.lib
