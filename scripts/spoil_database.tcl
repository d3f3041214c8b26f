# ============================================================================
# spoil_database.tcl : bad copy of a placed level for check tests
# ============================================================================
# Run in openroad with DB and OUT. Swaps every second LVT cell to its SLVT
# twin and names every third LVT cell as a hold buffer, so that the physical
# checks must fail on the copy.

read_db $::env(DB)
set db    [ord::get_db]
set block [ord::get_db_block]

set swapped 0
set renamed 0
set index   0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(\w+)_ASAP7_75t_L$} $name -> base]} {
    continue
  }
  incr index
  if {$index % 3 == 0} {
    $inst rename hold[expr {900000 + $renamed}]
    incr renamed
  }
  if {$index % 2 == 0} {
    set twin [$db findMaster ${base}_ASAP7_75t_SL]
    if {$twin ne "NULL"} {
      $inst swapMaster $twin
      incr swapped
    }
  }
}
puts "spoil: $swapped cells swapped to SLVT, $renamed cells named as hold buffers"
write_db $::env(OUT)
