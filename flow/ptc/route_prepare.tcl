# ======================================================================
# route_prepare.tcl : halo on the SRAM pin edge before global route
# ======================================================================

# The first detailed route of the top stopped with DRT-0255 (no path)
# on 18 nets at the SRAMs' pin edge, where the input stage, the feeder
# and the hold buffers stood right against some 530 pins on M4. A strip
# without cells along that edge leaves the router room to reach them.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set halo  [expr {round($::env(SRAM_PIN_HALO_UM) * $dbu)}]

# The strip starts after the fixed end caps of the rows that begin at
# the SRAM column, which must stay where they are.
set fixed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" || [$inst getPlacementStatus] eq "LOCKED"} {
    lappend fixed [$inst getBBox]
  }
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_64x256"} continue
  set box [$inst getBBox]
  # Mirrored MY, the LEF's left pin edge faces east.
  set start [$box xMax]
  foreach cell $fixed {
    if {[$cell xMin] >= [$box xMax] && [$cell xMin] < [$box xMax] + $halo &&
        [$cell yMax] > [$box yMin] && [$cell yMin] < [$box yMax]} {
      set start [expr {max($start, [$cell xMax])}]
    }
  }
  odb::dbBlockage_create $block $start [$box yMin] \
    [expr {$start + $halo}] [$box yMax]
}

detailed_placement
check_placement -verbose
