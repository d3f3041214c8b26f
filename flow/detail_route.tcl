# ============================================================================
# detail_route.tcl : detailed route and antenna check
# ============================================================================

source flow/load.tcl

read_db $out_dir/8_global_route.odb

detailed_route \
  -output_drc $out_dir/9_detail_route.drc.rpt \
  -output_maze $out_dir/9_detail_route.maze.log \
  -drc_report_iter_step 5 \
  -verbose 1

check_antennas -report_file $out_dir/9_detail_route.antenna.rpt

write_stage 9_detail_route
