# ============================================================================
# eco_apply.tcl : flavour swaps applied to the routed database
# ============================================================================
# The swaps that eco.tcl chose are made here by odb in a session without the
# timer or the router, so that every wire stays as routed. Made in eco.tcl's
# own session, the router's incremental pass took the wires off the 88 nets
# on swapped cells.

source flow/load.tcl

read_db $out_dir/9_detail_route.odb
set db    [ord::get_db]
set block [ord::get_db_block]

set swaps [open $out_dir/9_eco.swaps]
set count 0
foreach line [split [read $swaps] \n] {
  if {[string trim $line] eq ""} {
    continue
  }
  lassign $line name master_name
  set inst   [$block findInst $name]
  set master [$db findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "eco_apply: cannot swap $name to $master_name"
  }
  if {[$master getWidth] != [[$inst getMaster] getWidth]} {
    error "eco_apply: $master_name is not the footprint of $name"
  }
  $inst swapMaster $master
  incr count
}
close $swaps
puts "eco_apply: $count cells swapped"

write_stage 9_eco
