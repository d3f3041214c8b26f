# ============================================================================
# eco_route.tcl : detailed routing of one ECO round
# ============================================================================
# Reads ECO_OUT.placed.odb from flow/eco_hold.tcl, routes it from the
# global route's guides, and writes ECO_OUT.odb, with the functional slack on
# the new extraction in its log.

source flow/load.tcl
source flow/clock.tcl

set eco_out   $::env(ECO_OUT)
set eco_route full
if {[info exists ::env(ECO_ROUTE)]} {
  set eco_route $::env(ECO_ROUTE)
}
if {![info exists ::env(ECO_SETUP_CHECK)] || $::env(ECO_SETUP_CHECK) ni {0 1}} {
  error "eco_route: ECO_SETUP_CHECK must be 0 or 1"
}
if {$eco_route ni {full incremental}} {
  error "eco_route: ECO_ROUTE must be full or incremental, not $eco_route"
}

load_stage $out_dir/$eco_out.placed.odb

# A full route takes every signal wire off and routes the whole block again
# from the global route's guides, which the rounds' incremental global route
# brought up to date. With the old wires kept on a database that had been
# extracted, the router's first pass took up every net again around them and
# stood at 208,646 violations at 20% (against 1,079 on the same block from
# guides alone): extraction drops the router's patches (on the routed
# partition 90,678 RECT patches in the DEF before extract_parasitics and 645
# after), and builds I and K, written after an extraction, failed sign-off's
# routing check with corner spacing on M2 to M6. The full route also moves
# nets that no round touched, by tens of ps on the top's grant loop (build
# N). An incremental route reads rounds that never extracted in their own
# session (flow/eco_extract.tcl) and takes the wires off only the nets that
# the rounds marked, so every other net keeps its wires and patches.
set block [ord::get_db_block]
set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
    incr unrouted
  }
}
puts "eco_route: $unrouted nets without wires"
set wires 0
if {$eco_route eq "full"} {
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
} else {
  set dirty_file $out_dir/eco_dirty_nets.txt
  if {![file exists $dirty_file]} {
    error "eco_route: no $dirty_file from the rounds"
  }
  set handle [open $dirty_file]
  set names [lsort -unique [split [string trim [read $handle]] \n]]
  close $handle
  foreach name $names {
    if {$name eq ""} {
      continue
    }
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr wires
    }
  }
}
puts "eco_route: wires taken off $wires nets"

# The router can stop with DRT-1231 on a pin that no round touched, whose
# old wires now block its access beside a new cell (build P, the top's
# cfg_route[40]_reg/SE). Such a pin is listed in ECO_OUT.access_pins.txt,
# and the next attempt takes the wires off its net as well.
set access_file $out_dir/$eco_out.access_pins.txt
if {[file exists $access_file]} {
  set handle [open $access_file]
  set access_pins [lsort -unique [split [string trim [read $handle]] \n]]
  close $handle
  foreach pin $access_pins {
    # Names are kept as the router prints them, brackets escaped.
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    set iterm NULL
    if {$inst ne "NULL"} {
      set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
    }
    if {$iterm eq "NULL"} {
      error "eco_route: $access_file names $pin, which is no pin"
    }
    set wire [[$iterm getNet] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      puts "eco_route: wires taken off [[$iterm getNet] getName] for $pin"
    }
  }
}

if {[catch {
  detailed_route \
    -output_drc $out_dir/$eco_out.drc.rpt \
    -output_maze $out_dir/$eco_out.maze.log \
    -drc_report_iter_step 5 \
    -verbose 1
} message]} {
  # The error carries only its code; the pin is in this session's log, which
  # make writes to ECO_OUT.route.log.
  set handle [open $out_dir/$eco_out.route.log]
  set text [read $handle]
  close $handle
  if {[string match *DRT-1231* $message] && [regexp {Pin (\S+) does not have access point} $text -> pin]} {
    set handle [open $access_file a]
    puts $handle $pin
    close $handle
    puts "eco_route: DRT-1231 on $pin, listed in $access_file for the next attempt"
    exit 3
  }
  error $message
}
if {$eco_route eq "incremental"} {
  file delete $dirty_file
}
check_antennas -report_file $out_dir/$eco_out.antenna.rpt

# The routed database is written here, ahead of the extraction below, which
# drops the router's patches; the stage's result is this file, renamed.
write_db $out_dir/$eco_out.routed.odb

# The functional SDC with the scan enable free, as the hold rounds read it,
# for the report and the setup check below. (Reading the shift SDC after it
# in the same session stopped OpenROAD with signal 11 in the timer.)
# The extraction is read before the SDC, so that the port budgets count
# from the register nearest the routed mean clock arrival, and once more
# after it for its set_load (see flow/eco_hold.tcl).
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/$eco_out.after.spef
foreach corner {slow fast} {
  read_spef -corner $corner $out_dir/$eco_out.after.spef
}
set ::clock_tree_built 1
read_checked_sdc $sdc_func
unset_case_analysis [get_ports scan_en]
foreach corner {slow fast} {
  read_spef -corner $corner $out_dir/$eco_out.after.spef
}
puts "\nrouted, functional mode, after the rounds:"
report_scene_slacks

# Setup at SS in functional mode against the routed extraction before the
# rounds (written by the first functional or setup round of
# flow/eco_hold.tcl). The last route of the rounds (ECO_SETUP_CHECK = 1)
# writes both figures and eco_setup_loss to 9_eco.setup.rpt, which
# scripts/check_eco_setup.py judges (make eco-setup-check): the rounds'
# cells and the new route may cost no more than eco_setup_loss. The stage
# keeps its database either way, so that the final stage, sign-off and the
# project's checks judge it too. A route between rounds (ECO_SETUP_CHECK = 0)
# only reports, since a later setup round may win the setup back.
source flow/$::env(DESIGN)_eco.tcl
set before_file $out_dir/eco_setup_before.txt
if {![file exists $before_file]} {
  error "eco_route: no $before_file; the functional round did not run"
}
set handle [open $before_file]
set setup_before [string trim [read $handle]]
close $handle
if {![string is double -strict $setup_before]} {
  error "eco_route: $before_file holds no slack: $setup_before"
}
set setup_after [expr {[sta::worst_slack_scene [sta::find_scene slow] max] * 1e12}]
puts [format "eco_route: functional setup at SS %.1f ps before the rounds, %.1f ps after" $setup_before $setup_after]
if {!$::env(ECO_SETUP_CHECK)} {
  puts "eco_route: a route between rounds; setup is judged after the last route"
} else {
  set loss [expr {$setup_before - $setup_after}]
  set verdict [expr {$loss > $eco_setup_loss ? "FAIL" : "PASS"}]
  set handle [open $out_dir/9_eco.setup.rpt.tmp w]
  puts $handle "# ECO setup check of $::env(DESIGN), written by flow/eco_route.tcl after the"
  puts $handle "# last route of the ECO rounds: functional setup at SS on the routed"
  puts $handle "# extraction before and after the rounds, in ps"
  puts $handle [format "before_ps %.1f" $setup_before]
  puts $handle [format "after_ps %.1f" $setup_after]
  puts $handle [format "loss_ps %.1f" $loss]
  puts $handle "limit_ps $eco_setup_loss"
  puts $handle "result $verdict"
  close $handle
  file rename -force $out_dir/9_eco.setup.rpt.tmp $out_dir/9_eco.setup.rpt
  puts [format "eco_route: the rounds cost %.1f ps of setup at SS, limit %s ps: %s (9_eco.setup.rpt)" \
    $loss $eco_setup_loss $verdict]
}

file rename -force $out_dir/$eco_out.routed.odb $out_dir/$eco_out.odb
