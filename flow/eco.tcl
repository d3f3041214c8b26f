# ============================================================================
# eco.tcl : setup repair on the routed database by VT swaps
# ============================================================================

source flow/load.tcl
source flow/clock.tcl

load_stage $out_dir/9_detail_route.odb
set ::clock_tree_built 1
read_checked_sdc $sdc_func
unset_case_analysis [get_ports scan_en]

source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_clock_layer-$max_route_layer

# ============================================================================
# Extraction
# ============================================================================
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set spef $out_dir/9_eco.before.spef
write_spef $spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
puts "\nrouted, before the ECO:"
report_scene_slacks

# ============================================================================
# Flavour swaps
# ============================================================================
# Only the flavour of a cell is swapped (LVT to SLVT and back), and no pins
# are swapped, so that no wire or cell moves and the routing stands as it is.
# A first version that also resized cells and routed their nets again broke
# the routed database (two million violations in the first pass).
#
# The router must be in incremental mode while cells are swapped: outside it,
# swapMaster stopped in the router's dirty-net callback (signal 11). Its
# reroute only renews the guides, and the detailed wires are kept.
global_route -start_incremental
repair_timing -setup -setup_margin 5 -repair_tns 100 -sequence vt_swap -match_cell_footprint
global_route -end_incremental -congestion_report_file $out_dir/9_eco.congestion.rpt

check_placement -verbose
global_connect

puts "\nrouted, after the ECO:"
report_scene_slacks

write_stage 9_eco
