# ============================================================================
# global_place.tcl : timing-driven global placement
# ============================================================================

source flow/load.tcl

load_stage $out_dir/4_scan.odb
read_checked_sdc $sdc_func
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $min_route_layer-$max_route_layer

set block [ord::get_db_block]
source flow/regions.tcl

global_placement -density $place_density -timing_driven -routability_driven

# The regions only guide global placement. With them kept, legalization of
# the partition failed on 191 cells (DPL-0036), so they are removed once the
# cells stand near their places.
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# Buffers from the timing-driven passes need their supply pins joined.
global_connect

write_stage 5_global_place
