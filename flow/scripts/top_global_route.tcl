# ======================================================================
# top_global_route.tcl : trial global route of the placed top
# ======================================================================

source [file dirname [info script]]/load.tcl
load_stage 3_5_detail_place.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# ----------------------------------------------------------------------
# Placement by region
# ----------------------------------------------------------------------

# Utilization of the free rows in each region, with the keep-out and
# the channels, which must hold no logic, counted apart.
set keepout_box NULL
set channel_boxes {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    lappend channel_boxes [$blockage getBBox]
  } else {
    set keepout_box [$blockage getBBox]
  }
}

proc inside {box x y} {
  return [expr {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]}]
}

set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
}
set channel_area 0.0
foreach box $channel_boxes {
  set channel_area [expr {$channel_area + double([$box getDX]) * [$box getDY]}]
}

set logic_area   0.0
set channel_logic 0
set channel_cells 0
set keepout_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set box [$inst getBBox]
  set area [expr {double([$box getDX]) * [$box getDY]}]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$keepout_box ne "NULL" && [inside $keepout_box $x $y]} {
    incr keepout_cells
  }
  set in_channel 0
  foreach channel $channel_boxes {
    if {[inside $channel $x $y]} {
      set in_channel 1
    }
  }
  if {$in_channel} {
    incr channel_cells
    if {![string match TAPCELL* [$master getName]]} {
      incr channel_logic
    }
  } else {
    set logic_area [expr {$logic_area + $area}]
  }
}

set free_area [expr {$row_area - $channel_area}]
puts [format "Rows outside the channels     %10.1f um2" [expr {$free_area / $dbu / $dbu}]]
puts [format "Cells outside the channels    %10.1f um2" [expr {$logic_area / $dbu / $dbu}]]
puts [format "Utilization outside channels  %10.1f %%" [expr {100.0 * $logic_area / $free_area}]]
puts [format "Cells in the channels         %10d (%d taps and endcaps)" $channel_cells \
  [expr {$channel_cells - $channel_logic}]]
puts [format "Cells in the keep-out         %10d" $keepout_cells]

# ----------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------

set congestion $::env(REPORTS_DIR)/top_congestion.rpt
global_route -congestion_report_file $congestion -allow_congestion -verbose

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -digits 1

# ----------------------------------------------------------------------
# Overflow by region
# ----------------------------------------------------------------------

# The spine's east end is the last tile column's stretch of the spine
# and its mouth into the east block. Cut 2|3 is the channel's stretch
# between columns 2 and 3, the busiest cut by count.
set tile [[ord::get_db] findMaster ptc_tile]
set tile_width  [expr {double([$tile getWidth]) / $dbu}]
set tile_height [expr {double([$tile getHeight]) / $dbu}]
set spine       $::env(SPINE_UM)

set column_3 [[$block findInst u_tile_3] getBBox]
set column_2 [[$block findInst u_tile_2] getBBox]
set spine_low  $tile_height
set spine_high [expr {$tile_height + $spine}]

set regions [dict create \
  "spine east end" [list [expr {double([$column_3 xMin]) / $dbu}] $spine_low \
                         [expr {double([$column_3 xMax]) / $dbu + 30.0}] $spine_high] \
  "cut 2|3"        [list [expr {double([$column_2 xMax]) / $dbu}] $spine_low \
                         [expr {double([$column_3 xMin]) / $dbu}] $spine_high] \
  "whole die"      [list 0 0 [expr {double([[$block getDieArea] xMax]) / $dbu}] \
                         [expr {double([[$block getDieArea] yMax]) / $dbu}]]]

# Each marker of the congestion report is one overflowing gcell edge
# with its box in um. The router writes no report when nothing
# overflows.
set markers {}
if {![file exists $congestion]} {
  puts "No congestion report: the global route left no overflow"
} else {
  set channel [open $congestion]
  while {[gets $channel line] >= 0} {
    if {[regexp {bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\)\s*-\s*\(\s*([-\d.]+),\s*([-\d.]+)\s*\)} $line -> x1 y1 x2 y2]} {
      lappend markers [list $x1 $y1 $x2 $y2]
    }
  }
  close $channel
}

set summary [open $::env(REPORTS_DIR)/top_global_route.txt w]
puts $summary [format "%-16s %10s   %s" region markers "box (um)"]
dict for {name box} $regions {
  lassign $box rx1 ry1 rx2 ry2
  set count 0
  foreach marker $markers {
    lassign $marker x1 y1 x2 y2
    if {$x2 > $rx1 && $x1 < $rx2 && $y2 > $ry1 && $y1 < $ry2} {
      incr count
    }
  }
  set line [format "%-16s %10d   %.1f %.1f %.1f %.1f" $name $count $rx1 $ry1 $rx2 $ry2]
  puts $line
  puts $summary $line
}
close $summary

write_db $::env(RESULTS_DIR)/top_global_route.odb

# ----------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------

# save_image takes one display option a call, and outside the GUI the
# gui:: display commands do nothing. Nets are hidden so that the cells
# show, and the second picture adds the routing congestion map.
save_image -resolution 0.2 -display_option {Nets/* false} \
  $::env(REPORTS_DIR)/top_placement.png
save_image -resolution 0.5 -display_option {{Heat Maps/Routing Congestion} true} \
  $::env(REPORTS_DIR)/top_congestion.png
