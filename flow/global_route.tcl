# ============================================================================
# global_route.tcl : global route, repair on routed parasitics, antennas
# ============================================================================

source flow/load.tcl
source flow/clock.tcl

load_stage $out_dir/7_scan_hold.odb
set ::clock_tree_built 1
read_checked_sdc $sdc_func
unset_case_analysis [get_ports scan_en]

source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_clock_layer-$max_route_layer
set_global_routing_layer_adjustment $min_route_layer-$max_route_layer $route_adjustment
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# ============================================================================
# Global route
# ============================================================================
set congestion $out_dir/8_global_route.congestion.rpt
pin_access
global_route -congestion_report_file $congestion -allow_congestion -verbose

# ============================================================================
# Repair on routed parasitics
# ============================================================================
estimate_parasitics -global_routing
puts "\nbefore repair:"
report_scene_slacks

# Routed wires slow the edges that placement estimated (the routed partition
# showed 0.377 ns against 0.32 on a 58-load net), so this repair keeps a
# wider slew margin and splits nets above the flow's fanout limit.
if {[info exists max_fanout]} {
  set_max_fanout $max_fanout [current_design]
}
repair_design -slew_margin 25 -cap_margin 10
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $congestion

estimate_parasitics -global_routing
# A level may add repair options for this stage (global_route_setup_options,
# global_route_hold_options) in flow/<design>_route.tcl, an input of this
# stage only; there are none by default.
foreach name {global_route_setup_options global_route_hold_options} {
  set $name {}
}
if {[file exists flow/$::env(DESIGN)_route.tcl]} {
  source flow/$::env(DESIGN)_route.tcl
}
repair_timing -setup -setup_margin 5 -repair_tns 100 {*}$global_route_setup_options
if {![info exists hold_buffer_percent]} {
  set hold_buffer_percent 20
}
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent \
  {*}$global_route_hold_options
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $congestion

# ============================================================================
# Antennas
# ============================================================================
repair_antennas -iterations 3
check_placement -verbose
global_connect

# ============================================================================
# Results
# ============================================================================
estimate_parasitics -global_routing
puts "\nafter repair:"
report_clock_arrivals $tree_clocks
report_scene_slacks

write_guides $out_dir/8_global_route.guide
write_stage 8_global_route
