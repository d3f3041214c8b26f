# ============================================================================
# detail_place.tcl : port buffers, repair and legal placement
# ============================================================================

source flow/load.tcl

load_stage $out_dir/5_stitch.odb
read_checked_sdc $sdc_func

# scan_en is left free here, so that repair buffers its tree like any other
# net. Each sign-off mode holds it by case analysis.
unset_case_analysis [get_ports scan_en]

source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $min_route_layer-$max_route_layer
estimate_parasitics -placement

# ============================================================================
# Port buffers
# ============================================================================
# Every port that switches gets its own buffer next to the pin. Ports held by
# case analysis are skipped by buffer_ports.
buffer_ports -buffer_cell BUFx4_ASAP7_75t_L

# ============================================================================
# Repair
# ============================================================================
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0 -repair_tns 100

# ============================================================================
# Legal placement
# ============================================================================
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

write_stage 6_place
