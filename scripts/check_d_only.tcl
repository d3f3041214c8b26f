# ============================================================================
# check_d_only.tcl : the partition inputs that the top's shift constraints
# leave untimed end only at D pins of scan flops
# ============================================================================
# The top's shift SDC names partition pins in its partition_data_pins list
# and sets a false path to them, since in shift mode (scan_en held at 1) a
# scan flop's D pin is never captured. This script reads that list from the
# SDC, walks each named input through the partition's netlist to the first
# timing check it meets, and passes only if every such check is on the D pin
# of a scan flop. A pattern that names no port, an endpoint of another kind
# (an SI or SE pin, a flop without a scan mux, a latch, a clock gate, an
# SRAM pin or an output port) or a cell without a timing view fails.
#
# Environment: DB (the partition's database), SDC (the top's shift SDC),
# DESIGN=tgw_port, OUT and BUILD as for the flow.

source flow/load.tcl
read_timing_views
read_physical_views
read_db $::env(DB)

set failures 0
proc fail {message} {
  global failures
  puts "  FAIL $message"
  incr failures
}

# ---------------------------------------------------------------- the SDC's list
set text [read [open $::env(SDC)]]
if {![regexp {set partition_data_pins \[get_pins -quiet \{([^\}]*)\}\]} $text -> listed]} {
  puts "d-only check: FAIL, no partition_data_pins list in $::env(SDC)"
  exit 1
}
set patterns {}
foreach pin $listed {
  if {![regexp {^u_port\*/(.+)$} $pin -> port]} {
    fail "$pin is not a pin of every partition (u_port*/NAME)"
    continue
  }
  lappend patterns $port
}

# ---------------------------------------------------------------- cells with checks
# A cell with a setup or hold arc ends the walk; any other cell is passed
# through from its inputs to its outputs.
set checked_cells {}
proc cell_kind {master} {
  global checked_cells
  if {[dict exists $checked_cells $master]} {
    return [dict get $checked_cells $master]
  }
  set cell [lindex [get_lib_cells -quiet */$master] 0]
  if {$cell eq ""} {
    set kind unknown
  } else {
    set kind combinational
    foreach arcs [$cell timing_arc_sets] {
      if {[$arcs role] in {setup hold}} {
        set kind [expr {[string match SDFH* $master] ? "scan" : "check"}]
        break
      }
    }
  }
  dict set checked_cells $master $kind
  return $kind
}

set block [ord::get_db_block]
set total_inputs 0
set total_ends 0
foreach pattern $patterns {
  set bterms {}
  # Brackets in a pattern are bus indices, not a character class.
  set glob [string map {[ \\[ ] \\]} $pattern]
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] eq "INPUT" && [string match $glob [$bterm getName]]} {
      lappend bterms $bterm
    }
  }
  if {![llength $bterms]} {
    fail "$pattern names no input of the partition"
    continue
  }
  set ends 0
  foreach bterm $bterms {
    set seen {}
    set queue [list [$bterm getNet]]
    while {[llength $queue]} {
      set net [lindex $queue 0]
      set queue [lrange $queue 1 end]
      if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] 1
      foreach bt [$net getBTerms] {
        if {[$bt getIoType] ne "INPUT"} {
          fail "[$bterm getName] reaches the output port [$bt getName]"
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        switch [cell_kind $master] {
          scan {
            incr ends
            if {$pin ne "D"} {
              fail "[$bterm getName] reaches [$inst getName]/$pin ($master), not a D pin"
            }
          }
          check {
            incr ends
            fail "[$bterm getName] reaches [$inst getName]/$pin ($master), not a scan flop"
          }
          unknown {
            fail "[$bterm getName] reaches [$inst getName] ($master), which has no timing view"
          }
          combinational {
            foreach out [$inst getITerms] {
              if {[$out isOutputSignal]} {
                lappend queue [$out getNet]
              }
            }
          }
        }
      }
    }
  }
  puts [format "  %-20s %4d inputs %5d endpoints" $pattern [llength $bterms] $ends]
  incr total_inputs [llength $bterms]
  incr total_ends $ends
}

if {$failures} {
  puts "d-only check: FAIL, $failures findings"
  exit 1
}
puts "d-only check: PASS, $total_inputs inputs end at $total_ends scan-flop D pins"
