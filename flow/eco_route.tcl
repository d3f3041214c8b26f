# ============================================================================
# eco_route.tcl : detailed routing of one ECO round
# ============================================================================
# Reads ECO_OUT.placed.odb from flow/eco_hold.tcl, routes it from the
# global route's guides, and writes ECO_OUT.odb with the slack of the mode's
# SDC on the new extraction.

source flow/load.tcl
source flow/clock.tcl

set mode    $::env(MODE)
set eco_out $::env(ECO_OUT)

load_stage $out_dir/$eco_out.placed.odb

# Every signal wire is taken off and the whole block is routed again from
# the global route's guides, which the round's incremental global route
# brought up to date. With the old wires kept, the router's first pass took
# up every net again around them and stood at 208,646 violations at 20%
# (against 1,079 on the same block from guides alone).
# A round that changed nothing leaves every net with its wires, and is not
# routed again.
set block [ord::get_db_block]
set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
    incr unrouted
  }
}
puts "eco_route: $unrouted nets without wires"
if {$unrouted > 0} {
  set wires 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr wires
    }
  }
  puts "eco_route: wires taken off $wires nets"

  detailed_route \
    -output_drc $out_dir/$eco_out.drc.rpt \
    -output_maze $out_dir/$eco_out.maze.log \
    -drc_report_iter_step 5 \
    -verbose 1
} else {
  close [open $out_dir/$eco_out.drc.rpt w]
}
check_antennas -report_file $out_dir/$eco_out.antenna.rpt

set ::clock_tree_built 1
if {$mode eq "func"} {
  read_checked_sdc $sdc_func
  unset_case_analysis [get_ports scan_en]
} else {
  read_checked_sdc $sdc_shift
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/$eco_out.after.spef
foreach corner {slow fast} {
  read_spef -corner $corner $out_dir/$eco_out.after.spef
}
puts "\nrouted, $mode mode, after the round:"
report_scene_slacks

write_stage $eco_out
