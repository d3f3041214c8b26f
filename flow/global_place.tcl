# ============================================================================
# global_place.tcl : timing-driven global placement
# ============================================================================

source flow/load.tcl

load_stage $out_dir/4_scan.odb
read_checked_sdc $sdc_func
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $min_route_layer-$max_route_layer

global_placement -density $place_density -timing_driven -routability_driven

# Buffers from the timing-driven passes need their supply pins joined.
global_connect

write_stage 5_global_place
