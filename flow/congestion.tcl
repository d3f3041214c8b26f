# ============================================================================
# congestion.tcl : global route congestion map as a PNG
# ============================================================================

source flow/load.tcl

read_db $out_dir/8_global_route.odb

gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/StdCells/*" visible false
gui::set_display_controls "Instances/Macro" visible true
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::set_heatmap Routing ShowLegend 1

set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set resolution [expr {double([$die dx]) / $dbu / 900}]
gui::fit
save_image -resolution $resolution $out_dir/8_global_route.congestion.png
exit
