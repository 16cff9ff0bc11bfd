# ======================================================================
# floorplan.tcl : outline, rows, tracks, pins and tap cells
# ======================================================================

source [file dirname [info script]]/load.tcl
load_stage 1_synth.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} break
}
set site_width  [expr {double([$site getWidth]) / $dbu}]
set row_height  [expr {double([$site getHeight]) / $dbu}]

# ----------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------

set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

if {[info exists ::env(LEVEL_OUTLINE_TCL)] && $::env(LEVEL_OUTLINE_TCL) ne ""} {
  source $::env(LEVEL_OUTLINE_TCL)
} else {
  # Utilization is held on the final tile, so the core is sized for the
  # area after scan, clock tree and repair, not for the netlist alone.
  set grown_area [expr {$cell_area * $::env(TILE_AREA_GROWTH)}]
  set core_size  [expr {$grown_area / ($::env(TILE_UTILIZATION) / 100.0)}]

  set core_width  [expr {sqrt($core_size / $::env(TILE_ASPECT))}]
  set core_width  [expr {ceil($core_width / $site_width) * $site_width}]
  set core_height [expr {$core_size / $core_width}]
  set core_height [expr {ceil($core_height / (2 * $row_height)) * 2 * $row_height}]

  # frozen outline
  if {[info exists ::env(TILE_CORE_WIDTH_UM)] && $::env(TILE_CORE_WIDTH_UM) ne ""} {
    set core_width  $::env(TILE_CORE_WIDTH_UM)
    set core_height [expr {$::env(TILE_CORE_ROWS) * $row_height}]
  }

  set margin     $::env(CORE_MARGIN_UM)
  set die_width  [expr {$core_width + 2 * $margin}]
  set die_height [expr {$core_height + 2 * $margin}]
  set die_area   [list 0 0 $die_width $die_height]
  set core_area  [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

  puts [format "Synthesized cell area  %10.1f um2" $cell_area]
  puts [format "Grown cell area        %10.1f um2" $grown_area]
  puts [format "Core                   %10.3f x %.3f um" $core_width $core_height]
  puts [format "Die                    %10.3f x %.3f um" $die_width $die_height]
}

initialize_floorplan -die_area $die_area -core_area $core_area -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)
suppress_message PPL 70

# ----------------------------------------------------------------------
# Level floorplan (macros, keep-outs)
# ----------------------------------------------------------------------

if {[info exists ::env(LEVEL_FLOORPLAN_TCL)] && $::env(LEVEL_FLOORPLAN_TCL) ne ""} {
  source $::env(LEVEL_FLOORPLAN_TCL)
}

# ----------------------------------------------------------------------
# Pins by edge and bus
# ----------------------------------------------------------------------

source $::env(PIN_ORDER_FILE)

set die [$block getDieArea]

# Bus bits are placed in index order, bit 0 first.
set ports_by_bus [dict create]
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set bit 0
  if {![regexp {^(.*)\[(\d+)\]$} $name -> bus bit]} {
    set bus $name
  }
  dict lappend ports_by_bus $bus [list $bit $name]
}

# A key may be an edge alone or an edge with a span {edge low high} in
# um, so that one edge can hold several groups.
dict for {span buses} $pin_order {
  lassign $span edge low high
  set names {}
  foreach bus $buses {
    # A single bit of a bus, such as scan_in[16], is taken out of it.
    if {[regexp {^(.*)\[\d+\]$} $bus -> base] && [dict exists $ports_by_bus $base]} {
      set entries [dict get $ports_by_bus $base]
      set index [lsearch -exact -index 1 $entries $bus]
      if {$index < 0} {
        error "pin order names $bus, which is no port of $::env(DESIGN_NAME)"
      }
      lappend names $bus
      set entries [lreplace $entries $index $index]
      if {[llength $entries]} {
        dict set ports_by_bus $base $entries
      } else {
        dict unset ports_by_bus $base
      }
      continue
    }
    if {![dict exists $ports_by_bus $bus]} {
      error "pin order names $bus, which is no port of $::env(DESIGN_NAME)"
    }
    foreach entry [lsort -integer -index 0 [dict get $ports_by_bus $bus]] {
      lappend names [lindex $entry 1]
    }
    dict unset ports_by_bus $bus
  }

  switch $edge {
    north { set start [$die xMin]; set stop [$die xMax]; set fixed [$die yMax] }
    south { set start [$die xMin]; set stop [$die xMax]; set fixed [$die yMin] }
    east  { set start [$die yMin]; set stop [$die yMax]; set fixed [$die xMax] }
    west  { set start [$die yMin]; set stop [$die yMax]; set fixed [$die xMin] }
  }
  set layer [[ord::get_db_tech] findLayer [dict get $pin_layer $edge]]
  set pin_width [expr {double([$layer getWidth]) / $dbu}]
  set pin_depth [expr {8 * $pin_width}]
  set grid [$block findTrackGrid $layer]
  if {$edge in {north south}} {
    set pattern [$grid getGridPatternX 0]
  } else {
    set pattern [$grid getGridPatternY 0]
  }
  set track_origin [expr {double([lindex $pattern 0]) / $dbu}]
  set track_pitch  [expr {double([lindex $pattern 2]) / $dbu}]

  set start [expr {double($start) / $dbu + 2.0}]
  set stop  [expr {double($stop) / $dbu - 2.0}]
  if {[info exists pin_span] && [dict exists $pin_span $edge]} {
    lassign [dict get $pin_span $edge] start stop
  }
  if {$low ne ""} {
    set start [expr {$low + 2.0}]
    set stop  [expr {$high - 2.0}]
  }
  set fixed [expr {double($fixed) / $dbu}]
  set step  [expr {($stop - $start) / [llength $names]}]

  set position [expr {$start + $step / 2}]
  foreach name $names {
    set on_track [expr {$track_origin + round(($position - $track_origin) / $track_pitch) * $track_pitch}]
    if {$edge in {north south}} {
      set location [list $on_track $fixed]
      set size [list $pin_width $pin_depth]
    } else {
      set location [list $fixed $on_track]
      set size [list $pin_depth $pin_width]
    }
    place_pin -pin_name $name -layer [$layer getName] -location $location \
      -pin_size $size -force_to_die_boundary -placed_status
    set position [expr {$position + $step}]
  }
  puts [format "%-6s %4d pins, %.3f um apart" $edge [llength $names] $step]
}

if {[dict size $ports_by_bus]} {
  error "ports missing from the pin order: [dict keys $ports_by_bus]"
}

# ----------------------------------------------------------------------
# Tap cells
# ----------------------------------------------------------------------

tapcell -distance $::env(TAP_DISTANCE_UM) \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME)

save_stage
