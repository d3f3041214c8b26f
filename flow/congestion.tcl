# ============================================================================
# congestion.tcl : global route congestion grid and macro outlines
# ============================================================================

source flow/load.tcl

read_db $out_dir/8_global_route.odb

# The heat map is only reachable through the GUI, which is run offscreen.
# It needs no picture from the GUI, since congestion.py paints the grid.
gui::dump_heatmap Routing $out_dir/8_global_route.congestion.csv

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set file [open $out_dir/8_global_route.macros.txt w]
set die [$block getDieArea]
puts $file [format "die die %.3f %.3f %.3f %.3f" \
  [expr {double([$die xMin]) / $dbu}] [expr {double([$die yMin]) / $dbu}] \
  [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  puts $file [format "%s %s %.3f %.3f %.3f %.3f" [$inst getName] [$master getName] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}
close $file
exit
