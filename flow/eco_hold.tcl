# ============================================================================
# eco_hold.tcl : hold and setup repair and test_mode distribution on the
#                routed top
# ============================================================================
# One ECO round on the routed database, for one mode (MODE = func or shift
# for hold repair, setup for design and setup repair in functional mode, or
# a round of the level's own):
# extraction, the edits between global_route -start_incremental and
# -end_incremental, and legalisation of the new cells with every other cell
# locked. The round reads ECO_IN.odb and writes ECO_OUT.placed.odb; the
# next round reads that, and flow/eco_route.tcl routes the last into
# ECO_OUT.odb. A round's extraction leaves the nets that an earlier round
# added, which have no wires yet, at their pin loads.
#
# In the functional round the test_mode distribution to the receive clock
# muxes and the partitions' test_mode pins is first brought to the repeater
# chain of flow/test_mode_chain.tcl (see test_mode_chain below).

source flow/load.tcl
source flow/clock.tcl
source flow/$::env(DESIGN)_eco.tcl

# A level's settings may name scripts of its own (eco_scripts). They may
# define a round of their own (eco_round_MODE, which reads functional mode
# and repairs nothing else), and procedures that every round calls where
# they exist, with the mode: eco_constraints once the constraints and the
# routed extraction are read, eco_edits ahead of the repair, and
# eco_before_hold and eco_after_hold around the hold repair. A net that
# they reconnect without adding or resizing a cell goes into eco_marked_nets
# for the ECO's route.
set eco_marked_nets {}
if {[info exists eco_scripts]} {
  foreach script $eco_scripts {
    source $script
  }
}

set mode      $::env(MODE)
set eco_in    $::env(ECO_IN)
set eco_out   $::env(ECO_OUT)
# A full ECO route unless the Makefile asks for an incremental one.
set eco_route full
if {[info exists ::env(ECO_ROUTE)]} {
  set eco_route $::env(ECO_ROUTE)
}
if {$eco_route ni {full incremental}} {
  error "eco_hold: ECO_ROUTE must be full or incremental, not $eco_route"
}

# ============================================================================
# Views
# ============================================================================
# The shift round reads shift mode as sign-off does. The SDC's port budgets
# count from the register nearest the mean clock arrival, and two things
# moved that register here. Shift mode holds every clock gate's SE at 1,
# where the kit's clock gates pass no clock in OpenSTA because of a when
# condition on their fall arc, so the gated registers fell out of the mean.
# With both corners loaded, the register is also the one nearest the mean at
# both corners at once, where sign-off takes one at each corner. On build N
# the round therefore read output hold at csr_ack at +12.7 ps where sign-off
# read -3.1 ps at FF. The shift round loads the fast corner alone, on copies
# of the kit's sequential views without that condition in the build folder,
# as sign-off's own copies are. Setup has microseconds to spare in this
# mode.
proc ungated_view {lib} {
  global out_dir
  if {![string match *_SEQ_* [file tail $lib]]} {
    return $lib
  }
  set handle [open $lib]
  set text [read $handle]
  close $handle
  set pattern {(timing_type : combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";}
  if {![regsub -all $pattern $text {\1} text]} {
    error "ungated_view: no clock gate arc with the enable condition in $lib"
  }
  file mkdir $out_dir/shift_views
  set copy $out_dir/shift_views/[file tail $lib]
  set handle [open $copy.tmp w]
  puts -nonewline $handle $text
  close $handle
  file rename -force $copy.tmp $copy
  return $copy
}

if {$mode eq "shift"} {
  set corners {fast}
  read_db $out_dir/$eco_in.odb
  define_corners fast
  foreach lib [concat [corner_libs fast] [list $sram_lib]] {
    read_liberty -corner fast [ungated_view $lib]
  }
  foreach hard_block [array names hard_blocks] {
    read_liberty -corner fast [dict get $hard_blocks($hard_block) lib_fast]
  }
} else {
  set corners {slow fast}
  load_stage $out_dir/$eco_in.odb
}

source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_clock_layer-$max_route_layer

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

proc extract_and_read {name} {
  global out_dir platform_dir
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $out_dir/$name.spef
  read_routed_spef $name
}

proc read_routed_spef {name} {
  global out_dir corners
  foreach corner $corners {
    read_spef -corner $corner $out_dir/$name.spef
  }
}

proc report_round_slacks {} {
  global corners
  foreach corner $corners {
    set scene [sta::find_scene $corner]
    puts [format "slack %-5s setup %7.1f ps  hold %7.1f ps" $corner \
      [expr {[sta::worst_slack_scene $scene max] * 1e12}] [expr {[sta::worst_slack_scene $scene min] * 1e12}]]
  }
}

# The routed extraction is read before the SDC. Port budgets count from the
# register nearest the mean clock arrival when the SDC is read: read ahead
# of the parasitics, the SDC took a reference register that the routed
# wires then moved away from the mean, and on build L-ECO the rounds judged
# setup from m_axis_tready to a clock gate at +0.7 ps where the same
# database read -27.4 ps with the SDC read after the extraction, as
# sign-off reads it (-23.3 ps on its own extraction). The SPEF is read once
# more after the SDC, whose set_load is timed wrongly until it is. For an
# incremental route the extraction ran in a session of its own
# (flow/eco_extract.tcl), so that this database keeps the router's patches.
if {$eco_route eq "incremental"} {
  read_routed_spef $eco_out.before
} else {
  extract_and_read $eco_out.before
}

set ::clock_tree_built 1
if {$mode eq "func"} {
  read_checked_sdc $sdc_func
  # Scan inputs are repaired here too: under the functional clocks with the
  # enable free, as at the tree stage.
  unset_case_analysis [get_ports scan_en]
} elseif {$mode eq "shift"} {
  read_checked_sdc $sdc_shift
} elseif {$mode eq "setup" || [info procs eco_round_$mode] ne ""} {
  # Functional mode as sign-off reads it, scan enable held low.
  read_checked_sdc $sdc_func
} else {
  error "eco_hold: MODE must be func, shift, setup or a round of the level's own, not $mode"
}

read_routed_spef $eco_out.before
puts "\nrouted, $mode mode, before the round:"
report_round_slacks
if {[info procs eco_constraints] ne ""} {
  eco_constraints $mode
}

# The first round that reads functional mode keeps setup at SS before it, for the
# check after the ECO's detailed route (flow/eco_route.tcl); the Makefile
# removes the file before the first round.
if {$mode ne "shift" && ![file exists $out_dir/eco_setup_before.txt]} {
  set handle [open $out_dir/eco_setup_before.txt w]
  puts $handle [format "%.3f" [expr {[sta::worst_slack_scene [sta::find_scene slow] max] * 1e12}]]
  close $handle
}

# Every cell placed now keeps its place; only cells that the round adds are
# legalised. Names are kept, not handles: odb gives a removed instance's
# handle to the next one created.
set placed_before {}
set masters_before [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend placed_before [$inst getName]
    dict set masters_before [$inst getName] [[$inst getMaster] getName]
  }
}

global_route -start_incremental


# ============================================================================
# test_mode repeater chain
# ============================================================================
# The main flow builds the chain at placement (flow/detail_place.tcl). On a
# database that has it, the round keeps its repeaters and adds only what is
# missing, such as a partition pin's own repeater.
source flow/test_mode_chain.tcl
if {$mode eq "func" && [info exists test_mode_port]} {
  test_mode_chain
}

# ============================================================================
# Hold repair, or design and setup repair
# ============================================================================
if {[info procs eco_edits] ne ""} {
  eco_edits $mode
}
if {[info procs eco_round_$mode] ne ""} {
  eco_round_$mode
} elseif {$mode eq "setup"} {
  # Long nets that the global route's parasitics passed and the routed
  # extraction does not (on build J the grant register above partition 3
  # took its D pin through 51 fF at 0.356 ns of slew from one wire buffer,
  # 118 ps of wire on the worst setup path). Hold buffers are kept.
  #
  # Design repair passes over a net whose driver the case analysis holds
  # constant, while sign-off judges the slew of every net in both modes, so
  # the static ports' case is lifted for it, as at placement. On build N the
  # logic behind test_mode (_15689_, a NAND2x1 on a 75 um net, and the BUFx2
  # _23427_ after it) stood at 0.34 to 0.39 ns at SS.
  set held {}
  if {[info exists static_ports]} {
    foreach name $static_ports {
      set value [sta::pin_sim_logic_value [sta::get_port_pin_error pin $name]]
      if {$value in {0 1}} {
        lappend held $name $value
        unset_case_analysis [get_ports $name]
      }
    }
  }
  repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
  foreach {name value} $held {
    set_case_analysis $value [get_ports $name]
  }
  repair_timing -setup -setup_margin $eco_setup_repair_margin -repair_tns 100 -skip_buffer_removal
} else {
  if {[info procs eco_before_hold] ne ""} {
    eco_before_hold $mode
  }
  repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin \
    -max_buffer_percent $eco_hold_buffer_percent
  if {[info procs eco_after_hold] ne ""} {
    eco_after_hold $mode
  }
}

puts "\n$mode mode, after the repair, before routing:"
report_round_slacks

# Only the cells that this round added or resized are legalised.
# The new cells are legalised with eco_padding sites kept free on each
# side: the first round put 221 buffers into a 10 um square at (300, 150)
# that the tree stage had already filled to 74%, and detailed routing then
# stopped at 152 violations there (runs: top ECO).
set locked {}
set before [dict create]
set resized 0
set resized_names {}
foreach name $placed_before {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    continue
  }
  if {[[$inst getMaster] getName] ne [dict get $masters_before $name]} {
    incr resized
    lappend resized_names $name
    continue
  }
  dict set before $name 1
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
set added {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    lappend added [$inst getName]
  }
}
puts "eco_hold: [llength $added] cells to legalise, $resized of them resized"

if {[llength $added]} {
  set_placement_padding -instances [get_cells $added] -left $eco_padding -right $eco_padding
}
detailed_placement
if {[llength $added]} {
  set_placement_padding -instances [get_cells $added] -left 0 -right 0
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
if {[catch {check_placement -verbose} message]} {
  write_db $out_dir/$eco_out.failed.odb
  error "eco_hold: placement check failed: $message"
}
global_connect

global_route -end_incremental

# The nets on every added or resized cell are routed again by the ECO's
# route, which keeps the wires of all others when it is incremental.
set dirty [open $out_dir/eco_dirty_nets.txt a]
set dirty_count 0
foreach name [concat $added $resized_names] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      puts $dirty [$net getName]
      incr dirty_count
    }
  }
}
set marked 0
foreach name [lsort -unique $eco_marked_nets] {
  if {[$block findNet $name] ne "NULL"} {
    puts $dirty $name
    incr marked
  }
}
close $dirty
puts "eco_hold: $dirty_count pins of added or resized cells and $marked reconnected nets mark their nets for the route"


# Detailed routing runs in a session of its own (flow/eco_route.tcl): run
# here, after the incremental global route, it took up every net again and
# stood at a million violations halfway through its first pass.
write_db $out_dir/$eco_out.placed.odb.tmp
file rename -force $out_dir/$eco_out.placed.odb.tmp $out_dir/$eco_out.placed.odb
