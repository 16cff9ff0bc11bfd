# ======================================================================
# outline.tcl : top outline derived from the hardened tile
# ======================================================================

# Two tile rows and the spine give the height, and the die is 2:1. The
# SRAM column and the south tile row stand on the die edge.

set tile [[ord::get_db] findMaster ptc_tile]
if {$tile eq "NULL"} {
  error "no LEF view of ptc_tile is loaded"
}
set tile_width  [expr {double([$tile getWidth]) / $dbu}]
set tile_height [expr {double([$tile getHeight]) / $dbu}]

proc grid_up {value grid} {
  return [expr {ceil(round($value / $grid * 1e6) / 1e6) * $grid}]
}
proc grid_down {value grid} {
  return [expr {floor(round($value / $grid * 1e6) / 1e6) * $grid}]
}

set spine      $::env(SPINE_UM)
set die_height [expr {2 * $tile_height + $spine}]
set die_width  [expr {2 * $die_height}]
set north_row  [expr {$tile_height + $spine}]

# The keep-out's south edge is the spine's north edge, and its width
# WH/(10h) makes it a tenth of the die.
set keepout_width [grid_up [expr {$die_width * $die_height / (10 * $tile_height)}] $site_width]
set keepout_x     [expr {$die_width - $keepout_width}]

# The column pitch is on the grid of eight sites and nine M5 tracks, so
# that every tile origin keeps the tile's pins on the top's tracks, and
# the channel takes the rest up to its limit. The tile field keeps one
# channel clear of the east block, and the west block takes the width
# that is left.
set tile_grid  $::env(TILE_GRID_UM)
set pitch      [grid_down [expr {$tile_width + $::env(CHANNEL_MAX_UM)}] $tile_grid]
set channel    [expr {$pitch - $tile_width}]
set field      [expr {4 * $tile_width + 3 * $channel}]
set west_block [grid_down [expr {$keepout_x - $channel - $field}] $tile_grid]
set field_end  [expr {$west_block + $field}]
set sram       [[ord::get_db] findMaster fakeram7_64x256]
if {$sram eq "NULL"} {
  error "no LEF view of fakeram7_64x256 is loaded"
}
set sram_width [expr {double([$sram getWidth]) / $dbu}]
if {$west_block < $sram_width || $keepout_x - $field_end < $channel} {
  error [format "the tile field (%.3f um) does not fit between the SRAM column and the keep-out" $field]
}

# The core stops two rows short of the north and south edges. A rail on
# the die edge loses its vias (PDN-0195) and leaves its row's cells
# floating, and two rows keep the rails' order of the die's rows.
set rail_margin [expr {2 * $row_height}]

# The straps end at the core. In run P4 the M6 straps reached the west
# and east edges, where sign-off's LVS found six din pins shorted to
# them, and the router took some 30 iterations to clear 28 spacing
# violations between the straps and the dout pins.
set edge_margin $::env(CORE_EDGE_MARGIN_UM)
set die_area    [list 0 0 $die_width $die_height]
set core_area   [list $edge_margin $rail_margin [expr {$die_width - $edge_margin}] \
  [expr {$die_height - $rail_margin}]]

puts [format "Tile                   %9.3f x %.3f um" $tile_width $tile_height]
puts [format "Die                    %9.3f x %.3f um" $die_width $die_height]
puts [format "Keep-out               %9.3f x %.3f um from x = %.3f" \
  $keepout_width $tile_height $keepout_x]
puts [format "West block             %9.3f um" $west_block]
puts [format "Channel                %9.3f um" $channel]
puts [format "Tile field             %9.3f .. %.3f um" $west_block $field_end]
