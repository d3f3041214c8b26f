# ============================================================================
# scan.tcl : swap flops for scan flops
# ============================================================================

source flow/load.tcl

read_db $out_dir/3_pdn.odb

set db    [ord::get_db]
set block [ord::get_db_block]

# The stock scan_replace fails on this kit, so each DFFHQNx1 to x3 is
# replaced here by the SDFH of the same size and flavour. Both give QN as the
# inverse of the captured bit, so the function is unchanged.
#
# Chains are stitched after placement. Until then SE is tied to scan_en and SI
# to the flop's own D net, so that the flop captures D in either mode and the
# netlist stays equivalent to the RTL.
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan: no scan_en net"
}

set swapped 0
set kept    {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $master_name -> size flavour]} {
    if {[regexp {^(DFF|DHL|DLL)} $master_name]} {
      lappend kept "[$inst getName] ($master_name)"
    }
    continue
  }
  set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$flavour]

  # Note the connections, then put the scan flop in the flop's place.
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SI] connect [dict get $nets D]
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

global_connect

puts "scan: $swapped flops swapped for SDFH"
puts "scan: [llength $kept] flops and latches left as they are:"
foreach entry $kept {
  puts "  $entry"
}

write_stage 4_scan
