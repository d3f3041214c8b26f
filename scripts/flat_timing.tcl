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
# A routed level brings its own netlist and extracted parasitics, which the
# final stage writes, so only placed stages are extracted here.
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

set routed [expr {$stage eq "final"}]
# With HIER=model the partitions are read as sign-off reads the top, by
# their timing views, so the same groups give the model's side of the
# boundary table (routed stage only). This step runs in openroad on the top's
# database, so that the mean clock arrival leaves the partitions out as
# sign-off's does.
set model [expr {[info exists ::env(HIER)] && $::env(HIER) eq "model"}]
if {$model} {
  if {!$routed} {
    error "HIER=model reads the routed top only"
  }
  set view $::env(BUILD)/tgw_port/tgw_port_$corner.lib
  if {![file exists $view]} {
    error "no partition view $view"
  }
  read_liberty $view
  read_db $::env(BUILD)/tgw_top/final.odb
  read_spef $::env(BUILD)/tgw_top/final.spef
} elseif {$routed} {
  read_verilog $::env(BUILD)/tgw_port/final.v
  read_verilog $::env(BUILD)/tgw_top/final.v
  link_design tgw_top
  read_spef $::env(BUILD)/tgw_top/final.spef
  foreach port {0 1 2 3} {
    read_spef -path u_port$port $::env(BUILD)/tgw_port/final.spef
  }
} else {
  read_verilog $flat/tgw_port.v
  read_verilog $flat/tgw_top.v
  link_design tgw_top
  read_spef $flat/tgw_top_$corner.spef
  foreach port {0 1 2 3} {
    read_spef -path u_port$port $flat/tgw_port_$corner.spef
  }
}

# The top's constraints time the whole hierarchy. Only core_clk paths are
# reported, so the partitions' own crossing exceptions are not needed.
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set main_clock [expr {$mode eq "shift" ? "scan_clk" : "core_clk"}]
if {$routed} {
  set ::clock_tree_built 1
}
read_sdc constraints/tgw_top.$mode.sdc
set clock_check [expr {$routed || [info exists ::env(CLOCK_CHECK)]}]
if {$clock_check} {
  set_propagated_clock [all_clocks]
}

set report [open $flat/[expr {$model ? "model" : "flat"}]_timing.$mode.$corner.rpt w]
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

puts $report "stage   $stage[expr {$model ? ", partitions by their timing views" : ""}]"
puts $report "mode    $mode\ncorner  $corner, check $check, [expr {$routed ? "extracted parasitics" : "placement parasitics"}], [expr {$clock_check ? "propagated clocks" : "ideal clocks"}]"
puts $report [format "%-22s %9s  %-46s %s" group "slack ps" start end]

# ============================================================================
# Boundary groups
# ============================================================================
# Functional mode: head register in a partition to the grant register above
# it, that grant register to the pop register inside the partition, and the
# other boundary paths. In shift mode scan_en = 1 holds every scan flop's D
# unselected, so the shift SDC times only the scan paths (specification,
# section 10.4): there the groups are the chain links across the boundary.
if {$mode eq "shift"} {
  puts $report "functional boundary groups: not timed in shift mode (scan_en = 1 deselects D)"
  set groups {
    "scan inputs"      {u_port*/scan_in*}
    "scan outputs"     {u_port*/scan_out*}
  }
} else {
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

# ============================================================================
# Clock insertion, skew and scheduled offsets
# ============================================================================
# Arrivals at every register clock pin across both levels, clock gates and
# SRAMs left out. The scheduled pins are judged against the clock's mean
# register arrival instead of counting into its skew.
if {$clock_check && $mode eq "func" && !$model} {
  set scheduled_pins {}
  foreach port {0 1 2 3} {
    foreach sram {0 1} {
      lappend scheduled_pins u_port$port/u_retry.u_sram$sram.u_macro/rclk
    }
  }
  foreach sram {0 1} {
    lappend scheduled_pins u_stitch.u_sram$sram.u_macro/rclk
  }
  # The top's flow settings name the arbiter loop registers' offset groups.
  set scheduled_registers {}
  if {[file exists flow/tgw_top_backend.tcl]} {
    source flow/tgw_top_backend.tcl
    if {[info exists clock_offsets]} {
      foreach group $clock_offsets {
        lappend scheduled_registers [lindex $group 0]
      }
    }
  }

  # Clock, insertion limit and skew limit in ps
  set clock_limits {
    core_clk 595 100
    rx_clk0  350 80
    rx_clk1  350 80
    rx_clk2  350 80
    rx_clk3  350 80
  }
  set side [expr {$corner eq "fast" ? "min" : "max"}]
  set clock_failed 0
  set core_mean 0.0
  puts $report [format "\n%-10s %9s %9s %9s %9s %9s  %s" clock registers "min ps" "mean ps" "max ps" "skew ps" verdict]
  foreach {clock insertion_limit skew_limit} $clock_limits {
    set low 1e9
    set high -1e9
    set total 0.0
    set count 0
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
      set name [get_full_name $pin]
      set master [get_property [get_cells -of_objects $pin] ref_name]
      if {[string match ICG* $master] || [string match fakeregfile* $master]} {
        continue
      }
      set offset_register 0
      foreach pattern $scheduled_registers {
        if {[string match $pattern $name]} {
          set offset_register 1
        }
      }
      if {$offset_register} {
        continue
      }
      set arrival [get_property $pin arrival_${side}_rise]
      if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
        error "clock check: no arrival at $name"
      }
      set low  [expr {min($low, $arrival)}]
      set high [expr {max($high, $arrival)}]
      set total [expr {$total + $arrival}]
      incr count
    }
    if {$count == 0} {
      error "clock check: no registers on $clock"
    }
    set mean [expr {$total / $count}]
    if {$clock eq "core_clk"} {
      set core_mean $mean
    }
    set ok [expr {$high <= $insertion_limit && $high - $low <= $skew_limit}]
    if {!$ok} {
      incr clock_failed
    }
    puts $report [format "%-10s %9d %9.1f %9.1f %9.1f %9.1f  %s (limits %d and %d)" $clock $count $low $mean $high \
      [expr {$high - $low}] [expr {$ok ? "ok" : "FAIL"}] $insertion_limit $skew_limit]
  }

  puts $report [format "\n%-52s %9s %9s  %s" "scheduled pin" "arrival" "offset" verdict]
  set offset_pins {}
  foreach name $scheduled_pins {
    lappend offset_pins [get_pins $name]
  }
  foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
    foreach pattern $scheduled_registers {
      if {[string match $pattern [get_full_name $pin]]} {
        lappend offset_pins $pin
      }
    }
  }
  foreach pin $offset_pins {
    set arrival [get_property $pin arrival_${side}_rise]
    set offset  [expr {$arrival - $core_mean}]
    set ok [expr {abs($offset) <= 150}]
    if {!$ok} {
      incr clock_failed
    }
    puts $report [format "%-52s %9.1f %+9.1f  %s" [get_full_name $pin] $arrival $offset [expr {$ok ? "ok" : "FAIL"}]]
  }
  puts $report "clock items failed: $clock_failed"
}
close $report
