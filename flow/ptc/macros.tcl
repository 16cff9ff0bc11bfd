# ======================================================================
# macros.tcl : tiles, SRAM column, keep-out and channels
# ======================================================================

set tech [ord::get_db_tech]

proc um {value} {
  return [expr {round($value * $::dbu)}]
}

# place_macro refuses a macro outside the core, and the tiles and SRAMs
# stand on the die edge, outside the rows' margin.
proc place_block {name x y orient} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  $inst setOrient $orient
  $inst setLocation [um $x] [um $y]
  $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------
# Tiles
# ----------------------------------------------------------------------

# Tile t stands in column t mod 4. The north row is mirrored about its
# x axis, so every tile has its pins on the spine edge.
for {set t 0} {$t < 8} {incr t} {
  set column [expr {$t % 4}]
  set x [expr {$west_block + $column * ($tile_width + $channel)}]
  if {$t < 4} {
    set y 0.0
    set orient R0
  } else {
    set y $north_row
    set orient MX
  }
  place_block u_tile_$t $x $y $orient
}

# ----------------------------------------------------------------------
# SRAM column
# ----------------------------------------------------------------------

# One column against the west edge, centred on the spine, with the pins
# on the LEF's left edge facing east.
#
# The two SRAMs that take one slice of the write data also feed one read
# mux in the feeder, one from each bank, so they are stacked side by
# side, the lower one turned R180 and the upper one mirrored MY. Their
# read ports (the LEF's lowest 12.3 um) then face each other across the
# gap, and each write port lies on the pair's outer side. Stacked in name
# order and all MY, one pair's read mux stood on SRAM 1's read port and
# write-data hold buffers, and the router left 173 markers there (run
# P11).
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
    set slice [[[$inst findITerm {wd_in[0]}] getNet] getName]
    lappend srams [list [$inst getName] [expr {double([[$inst getMaster] getHeight]) / $dbu}] $slice]
  }
}
if {[llength $srams] != 4} {
  error "expected four fakeram7_64x256, found [llength $srams]"
}
# The lowest pins of an SRAM stand 48 nm above its edge. Abutted, their
# wires met the obstruction of the SRAM below (three M4 spacing
# violations in run P4), so the SRAMs keep a gap of whole rows.
set gap [expr {round($::env(SRAM_GAP_UM) / $row_height) * $row_height}]
set column_height [expr {[llength $srams] * [lindex $srams 0 1] + ([llength $srams] - 1) * $gap}]
set y [expr {round(($tile_height + $spine / 2 - $column_height / 2) / $row_height) * $row_height}]
set position 0
foreach sram [lsort -index 2 [lsort -index 0 $srams]] {
  lassign $sram name height
  place_block $name 0.0 $y [expr {$position % 2 ? "MY" : "R180"}]
  set y [expr {$y + $height + $gap}]
  incr position
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts [format "%-36s %-3s %9.3f %9.3f %9.3f %9.3f" [$inst getName] [$inst getOrient] \
      [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
      [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
  }
}

# ----------------------------------------------------------------------
# Keep-out
# ----------------------------------------------------------------------

# No rows, no cells and no routing of the block on M1 to M7 in the
# northeast corner. Rows are cut rather than blocked, so that tapcell
# puts no tap or endcap there. The row just south of the keep-out is
# cut too, because its top rail would lie on the keep-out's edge.
set keepout [list [um $keepout_x] [um $north_row] [um $die_width] [um $die_height]]
set first_cut [um [expr {$north_row - $row_height}]]

foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < $first_cut || [$box xMax] <= [lindex $keepout 0]} continue
  set site   [$row getSite]
  set name   [$row getName]
  set origin [$row getOrigin]
  set orient [$row getOrient]
  set sites  [expr {([lindex $keepout 0] - [lindex $origin 0]) / [$site getWidth]}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites [$site getWidth]
}

odb::dbBlockage_create $block {*}$keepout
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  odb::dbObstruction_create $block [$tech findLayer $layer] {*}$keepout
}

# ----------------------------------------------------------------------
# Channels
# ----------------------------------------------------------------------

# Soft blockages keep the placer's logic out of the channels between
# tile columns and beside column 3, while port and repair buffers may
# still be legalized there.
set gaps {}
for {set column 0} {$column < 3} {incr column} {
  set x [expr {$west_block + ($column + 1) * $tile_width + $column * $channel}]
  lappend gaps [list $x [expr {$x + $channel}]]
}
lappend gaps [list $field_end $keepout_x]

foreach gap $gaps {
  lassign $gap x1 x2
  foreach {y1 y2} [list 0.0 $tile_height $north_row $die_height] {
    set blockage [odb::dbBlockage_create $block [um $x1] [um $y1] [um $x2] [um $y2]]
    $blockage setSoft
  }
}
