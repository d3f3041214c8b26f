# ============================================================================
# eco.tcl : setup repair on the routed database by sizing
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
# Sizing
# ============================================================================
# Only cells are resized or swapped in flavour, so that placement moves little
# and the router only mends the nets on changed pins.
set block [ord::get_db_block]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

global_route -start_incremental
repair_timing -setup -setup_margin 5 -repair_tns 100 -skip_buffering -skip_gate_cloning -skip_buffer_removal
detailed_placement
check_placement -verbose

# Wires of every net on a changed or moved cell are rebuilt.
set changed 0
set dirty [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set dirty [$net getName] $net
    }
  }
}
foreach net [dict values $dirty] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: $changed cells resized or moved, [dict size $dirty] nets to route again"
global_route -end_incremental -congestion_report_file $out_dir/9_eco.congestion.rpt
global_connect

# ============================================================================
# Routing
# ============================================================================
detailed_route \
  -output_drc $out_dir/9_eco.drc.rpt \
  -drc_report_iter_step 5 \
  -verbose 1
check_antennas -report_file $out_dir/9_eco.antenna.rpt

write_stage 9_eco
