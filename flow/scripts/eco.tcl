# ======================================================================
# eco.tcl : Vt swaps applied to the routed database
# ======================================================================

source [file dirname [info script]]/load.tcl
load_stage 5_2_route.odb 1

set db    [ord::get_db]
set block [ord::get_db_block]
set count 0
set channel [open $::env(RESULTS_DIR)/5_3_eco_swaps.txt]
while {[gets $channel line] >= 0} {
  lassign $line name master
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "ECO: no instance $name"
  }
  $inst swapMaster [$db findMaster $master]
  incr count
}
close $channel
puts "ECO: $count cells swapped to SLVT"

save_stage
