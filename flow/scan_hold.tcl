# ============================================================================
# scan_hold.tcl : hold repair in shift mode
# ============================================================================

source flow/load.tcl
source flow/clock.tcl

load_stage $out_dir/7_cts.odb
set ::clock_tree_built 1
read_checked_sdc $sdc_shift

source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $dont_use_cells
estimate_parasitics -placement

# In shift mode scan_clk reaches both clock ports, so paths that cross from
# the rx_clk tree to the later core_clk tree get a hold check that the
# functional mode does not have. Setup has microseconds to spare here.
puts "\nbefore repair:"
report_scene_slacks
if {![info exists hold_buffer_percent]} {
  set hold_buffer_percent 10
}
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent

detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

puts "\nafter repair:"
report_scene_slacks

write_stage 7_scan_hold
