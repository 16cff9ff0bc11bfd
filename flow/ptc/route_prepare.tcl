# ======================================================================
# route_prepare.tcl : halo on the SRAM pin edge before global route
# ======================================================================

# The first detailed route of the top stopped with DRT-0255 (no path)
# on 18 nets at the SRAMs' pin edge, where the input stage, the feeder
# and the hold buffers stood right against some 520 pins on M4. A strip
# without cells along that edge leaves the router room to reach them.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set halo  [expr {round($::env(SRAM_PIN_HALO_UM) * $dbu)}]

# ----------------------------------------------------------------------
# SRAM pins on the M4 tracks
# ----------------------------------------------------------------------

# The SRAM's 24 nm pins stand on a 96 nm pitch from y = 0.048 um, and the
# column's origin on the row grid put every pin 6 nm off the M4 tracks.
# The router still failed at the same 19 nets with the halo alone, so
# the column moves by that remainder.
set m4_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
set track_y [$m4_grid getGridY]
set track_0 [lindex $track_y 0]
set pitch   [expr {[lindex $track_y 1] - $track_0}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_64x256"} continue
  set pin_box [[$inst findITerm {rd_out[0]}] getBBox]
  set centre  [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set off     [expr {($centre - $track_0) % $pitch}]
  if {$off > $pitch / 2} {
    set off [expr {$off - $pitch}]
  }
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  $inst setLocation $x [expr {$y - $off}]
  $inst setPlacementStatus FIRM
  puts "[$inst getName] moved by [expr {-$off}] dbu onto the M4 tracks"
}

# ----------------------------------------------------------------------
# Halo
# ----------------------------------------------------------------------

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
  # Mirrored MY or turned R180, the LEF's left pin edge faces east.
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
