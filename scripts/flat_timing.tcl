# ============================================================================
# flat_timing.tcl : grant loop and boundary paths across both levels
# ============================================================================
# Run in two steps. With STEP=extract and DESIGN set, one level's stage
# database gives a netlist and placement parasitics for each corner. With STEP=flat, sta reads
# both levels at one corner, links the top and reports across the boundary.

source flow/platform.tcl

set step   $::env(STEP)
set stage  $::env(STAGE)
set flat   $::env(BUILD)/flat/$stage
file mkdir $flat

# ============================================================================
# Extract one level
# ============================================================================
if {$step eq "extract"} {
  source flow/load.tcl
  load_stage $out_dir/$stage.odb
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement -spef_file $flat/$::env(DESIGN).spef
  write_verilog $flat/$::env(DESIGN).v
  exit
}

# ============================================================================
# Flat session
# ============================================================================
set corner $::env(CORNER)
foreach lib [corner_libs $corner] {
  read_liberty $lib
}
read_liberty $sram_lib

read_verilog $flat/tgw_port.v
read_verilog $flat/tgw_top.v
link_design tgw_top

read_spef $flat/tgw_top_$corner.spef
foreach port {0 1 2 3} {
  read_spef -path u_port$port $flat/tgw_port_$corner.spef
}

# The top's constraints time the whole hierarchy. Only core_clk paths are
# reported, so the partitions' own crossing exceptions are not needed.
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set main_clock [expr {$mode eq "shift" ? "scan_clk" : "core_clk"}]
read_sdc constraints/tgw_top.$mode.sdc

set report [open $flat/flat_timing.$mode.$corner.rpt w]
set check  [expr {$corner eq "fast" ? "min" : "max"}]

proc worst {args} {
  set paths [find_timing_paths -path_delay $::check {*}$args -group_path_count 1]
  if {![llength $paths]} {
    error "no path matches: $args"
  }
  set path [lindex $paths 0]
  return [list [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

puts $report "stage   $stage"
puts $report "mode    $mode\ncorner  $corner, check $check, placement parasitics, ideal clocks"
puts $report [format "%-22s %9s  %-46s %s" group "slack ps" start end]

# ============================================================================
# Grant loop
# ============================================================================
# Head register in a partition to the grant register above it, and that
# grant register to the pop register inside the partition.
set groups {
  "heads to grant"   {u_port*/ing_req_head* u_port*/ing_rsp_head*}
  "grant to pop"     {u_port*/ing_req_grant u_port*/ing_rsp_grant}
  "ingress beats"    {u_port*/ing_data* u_port*/ing_valid u_port*/ing_last}
  "egress beats"     {u_port*/egr_data* u_port*/egr_valid u_port*/egr_last}
  "egress credit"    {u_port*/egr_credit}
  "far credits"      {u_port*/fc_req_credit* u_port*/fc_rsp_credit*}
  "status"           {u_port*/sts_*}
  "configuration"    {u_port*/cfg_*}
}
set failed 0
foreach {name patterns} $groups {
  lassign [worst -through [get_pins $patterns]] slack start end
  puts $report [format "%-22s %9.1f  %-46s %s" $name $slack $start $end]
  if {$slack < 0} {
    incr failed
  }
}

lassign [worst -from [get_clocks $main_clock] -to [get_clocks $main_clock]] slack start end
puts $report [format "%-22s %9.1f  %-46s %s" "$main_clock overall" $slack $start $end]
if {$slack < 0} {
  incr failed
}
puts $report "groups below zero: $failed"
close $report
