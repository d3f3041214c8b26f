# ============================================================================
# eco_branch.tcl : input hold margin and hold repair on the branches of the
#                  local link's input cones
# ============================================================================
# One of the top's eco_scripts (flow/eco_hold.tcl).
#
# Settings (flow/tgw_top_eco.tcl):
#   eco_hold_input_clock, eco_hold_input_ports, eco_hold_input_margin
#                                 inputs repaired with an earlier early budget
#   eco_hold_free_inputs          inputs whose cones take hold delay only on
#                                 their branches
#   eco_hold_branch_cell, eco_hold_branch_setup_cost,
#   eco_hold_branch_setup_keep, eco_hold_branch_limit
#                                 the branch repair (hold_on_branches)

# ============================================================================
# Input hold margin
# ============================================================================
# The SDC's input budgets count from the mean clock arrival of the top's own
# registers, as sign-off reads the top. Flat timing of the routed hierarchy
# counts them from the mean over both levels, which the partitions' registers
# hold earlier at FF: on build S hold at FF from m_axis_tready to
# u_local.stored_q[2]_reg read +9.0 ps in the top's sign-off and -10.6 ps
# flat, and s_axis_tdata[18] to s_axis_beat1[18]_reg +11.0 and -8.6 ps. The
# functional hold rounds repair the listed inputs with their early budget
# eco_hold_input_margin ps earlier than the SDC's. The setup round and every
# report read the SDC as it is.
proc eco_constraints {mode} {
  global eco_hold_input_clock eco_hold_input_ports eco_hold_input_margin eco_out
  if {$mode ne "func"} {
    return
  }
  set ports [get_ports $eco_hold_input_ports]
  if {![llength $ports]} {
    error "eco_hold_input_ports: $eco_hold_input_ports names no port"
  }
  set_input_delay {*}[at_mean_arrival $eco_hold_input_clock] -min [expr {-$eco_hold_input_margin}] $ports
  # A change of constraints is timed rightly once the SPEF is read again.
  read_routed_spef $eco_out.before
  puts "input hold margin: [llength $ports] inputs repaired with their early budget $eco_hold_input_margin ps earlier"
  report_round_slacks
}

# ============================================================================
# Inputs whose cones take hold delay on their branches
# ============================================================================
# Each input in eco_hold_free_inputs keeps every net of its fan-out cone,
# up to and including the nets into its registers, clock gates and partition
# pins, free of the hold repair's buffers, and its endpoints are repaired by
# hold_on_branches instead. On build R the repair put buffers after the
# first gates of m_axis_tready's and s_axis_tvalid's cones, shared by
# setup-critical branches, and the route took setup at SS from +2.6 to
# -73.4 ps. On build S, with the cones' inner nets kept free, it put five
# hold buffers on the net into u_local.stored_q[1]_reg, judged at their pin
# loads, and once routed they took setup at SS from +2.6 to -14.8 ps. The
# nets are set dont_touch for the repair and released after it.
proc hold_free_nets {} {
  global eco_hold_free_inputs hold_cone_endpoints
  set block [ord::get_db_block]
  set nets {}
  set endpoints [dict create]
  foreach name $eco_hold_free_inputs {
    set port [$block findBTerm $name]
    if {$port eq "NULL"} {
      error "eco_hold_free_inputs: no port $name"
    }
    set todo [list [$port getNet]]
    set seen [dict create]
    while {[llength $todo]} {
      set net [lindex $todo 0]
      set todo [lrange $todo 1 end]
      if {[dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      lappend nets $net
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isSequential]} {
          dict set endpoints "[$inst getName]/[[$iterm getMTerm] getName]" 1
          continue
        }
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend todo [$out getNet]
          }
        }
      }
    }
  }
  set held {}
  foreach net [lsort -unique $nets] {
    if {![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend held $net
    }
  }
  set hold_cone_endpoints [dict keys $endpoints]
  puts "hold_free_nets: [llength $held] nets of $eco_hold_free_inputs kept free of hold buffers, [llength $hold_cone_endpoints] endpoints"
  return $held
}

proc eco_before_hold {mode} {
  global free_cone_nets
  set free_cone_nets [hold_free_nets]
}

# In shift mode the cones' data pins are deselected, and only the fast
# corner is loaded.
proc eco_after_hold {mode} {
  global free_cone_nets hold_cone_endpoints
  if {$mode eq "func" && [llength $hold_cone_endpoints]} {
    hold_on_branches $hold_cone_endpoints
  }
  foreach net $free_cone_nets {
    $net setDoNotTouch 0
  }
}

# Setup slack at SS of the worst path through a pin, or to it where it is
# an endpoint, in ps ("" where no path is timed).
proc setup_slack_through {pin endpoint} {
  if {$endpoint} {
    set paths [find_timing_paths -to $pin -path_delay max -scenes slow -group_path_count 1]
  } else {
    set paths [find_timing_paths -through $pin -path_delay max -scenes slow -group_path_count 1]
  }
  if {![llength $paths]} {
    return ""
  }
  return [get_property [lindex $paths 0] slack]
}

# Hold repair of the free inputs' endpoints on the branches of their cones.
# For each endpoint below the hold margin at FF, the worst hold path's input
# pins are candidates, its D pin among them, and a delay buffer goes in front
# of the one whose worst setup path at SS has the most slack, if that slack
# covers the buffer at SS (eco_hold_branch_setup_cost, its wire included)
# and eco_hold_branch_setup_keep besides; again until the endpoint meets the
# margin or eco_hold_branch_limit buffers. A buffer in front of one input pin
# delays only the paths through that pin, so a short branch takes the delay
# and the long paths that share the cone's other nets do not. Returns the
# buffers added.
proc hold_on_branches {endpoints} {
  global eco_hold_margin eco_hold_branch_cell eco_hold_branch_setup_cost \
    eco_hold_branch_setup_keep eco_hold_branch_limit
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set added {}
  set left 0
  set index 0
  foreach endpoint $endpoints {
    set end_pin [get_pins $endpoint]
    set end_name [get_full_name $end_pin]
    for {set k 0} {$k < $eco_hold_branch_limit} {incr k} {
      set paths [find_timing_paths -to $end_pin -path_delay min -scenes fast -group_path_count 1]
      if {![llength $paths]} {
        break
      }
      set path [lindex $paths 0]
      set slack [get_property $path slack]
      if {$slack >= $eco_hold_margin} {
        break
      }
      set best ""
      set best_setup -1e9
      # The path's pins from the endpoint back to its startpoint: the input
      # port or the launching register's output.
      foreach pin [[$path path] pins] {
        if {[$pin is_top_level_port]} {
          break
        }
        set db_pin [sta::sta_to_db_pin $pin]
        if {[sta::pin_direction $pin] ne "input"} {
          if {$db_pin ne "NULL" && [[[$db_pin getInst] getMaster] isSequential]} {
            break
          }
          continue
        }
        set setup [setup_slack_through $pin [expr {[get_full_name $pin] eq $end_name}]]
        if {$setup ne "" && $setup > $best_setup} {
          set best_setup $setup
          set best $pin
        }
      }
      if {$best eq "" || $best_setup < $eco_hold_branch_setup_cost + $eco_hold_branch_setup_keep} {
        puts [format "hold_on_branches: %s left at %.1f ps of hold, best setup through a branch %.1f ps" \
          $end_name $slack $best_setup]
        incr left
        break
      }
      set load [sta::sta_to_db_pin $best]
      set net [$load getNet]
      $net setDoNotTouch 0
      lassign [[$load getInst] getLocation] x y
      incr index
      set name hold_branch_$index
      insert_buffer -buffer_cell $eco_hold_branch_cell -load_pins $best \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name $name -net_name ${name}_net
      $net setDoNotTouch 1
      set buffer ""
      foreach iterm [[$load getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          set buffer [$iterm getInst]
        }
      }
      if {$buffer eq "" || [[$buffer getMaster] getName] ne $eco_hold_branch_cell} {
        error "hold_on_branches: no $eco_hold_branch_cell in front of [get_full_name $best] after insert_buffer"
      }
      lappend added [$buffer getName]
    }
  }
  puts "hold_on_branches: [llength $added] buffers on [llength $endpoints] endpoints, $left left short"
  return $added
}
