# ======================================================================
# check_floorplan.tcl : placed design against floorplan and scan targets
# ======================================================================

# usage: LEVEL=ptc_tile DATABASE=placed.odb CONFIG=flow/ptc_tile/config.mk \
#          openroad -no_init -exit scripts/check_floorplan.tcl
#        the top also takes TILE_DATABASE=tile.odb for the block's Vt mix

set targets {
  ptc_tile {
    utilization_pct 58
    top_layer       M6
    supply_layer    M6
    chains          4
    edges           {north {*}}
    keepout_pct     {}
    keepout_clear   {}
    channel_max_um  {}
    tiles           {}
    srams           {}
  }
  ptc {
    utilization_pct {}
    top_layer       M7
    supply_layer    M7
    chains          17
    edges           {west {din*} east {dout*} north {s_axi_*} south {clk aclk rst_n s_axi_aresetn scan_*}}
    keepout_pct     10
    keepout_clear   M7
    channel_max_um  10
    tiles           8
    srams           4
  }
}

set failures 0
proc fail {text} {
  puts "FAIL  $text"
  incr ::failures
}
proc pass {text} {
  puts "ok    $text"
}

foreach name {LEVEL DATABASE CONFIG} {
  if {![info exists ::env($name)]} {
    puts "FAIL  $name is not set"
    exit 1
  }
}
set level    $::env(LEVEL)
set database $::env(DATABASE)
set config   $::env(CONFIG)
if {![dict exists $targets $level]} {
  puts "FAIL  no targets for level $level"
  exit 1
}
set target [dict get $targets $level]

# ----------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------

if {![file readable $database]} {
  puts "FAIL  cannot read $database"
  exit 1
}
if {[catch {read_db $database} message]} {
  puts "FAIL  cannot read $database: $message"
  exit 1
}
set block [ord::get_db_block]
if {$block eq "NULL" || [llength [$block getRows]] == 0} {
  puts "FAIL  $database holds no floorplan"
  exit 1
}

if {[catch {open $config} channel]} {
  puts "FAIL  cannot read $config: $channel"
  exit 1
}
set settings [dict create]
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$} $line -> key value]} {
    dict set settings $key $value
  }
}
close $channel
foreach key {MAX_ROUTING_LAYER SCAN_CHAINS} {
  if {![dict exists $settings $key]} {
    puts "FAIL  $config does not set $key"
    exit 1
  }
}

if {[dict get $target channel_max_um] ne "" && ![dict exists $settings CHANNEL_MAX_UM]} {
  puts "FAIL  $config does not set CHANNEL_MAX_UM"
  exit 1
}

set dbu [$block getDbUnitsPerMicron]
set tech [ord::get_db_tech]

# ----------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------

set unplaced 0
set used 0.0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
  set master [$inst getMaster]
  if {[regexp {^(FILLER|DECAP)} [$master getName]]} continue
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set core [$block getCoreArea]
set utilization [expr {100.0 * $used / ([$core dx] * double([$core dy]))}]

if {$unplaced} {
  fail "$unplaced instances are not placed"
}
set goal [dict get $target utilization_pct]
if {$goal eq ""} {
  pass [format "utilization %.1f %% (no target at this level)" $utilization]
} elseif {[info exists ::env(FINAL)]} {
  # The final layout must meet the target within a point.
  if {abs($utilization - $goal) > 1.0} {
    fail [format "utilization %.1f %% on the final layout, target %s %%" $utilization $goal]
  } else {
    pass [format "utilization %.1f %% on the final layout, target %s %%" $utilization $goal]
  }
} elseif {$utilization > $goal} {
  fail [format "utilization %.1f %% is above the %s %% target, and later stages only add cells" $utilization $goal]
} else {
  pass [format "utilization %.1f %% against the %s %% target on the final layout" $utilization $goal]
}

# ----------------------------------------------------------------------
# Vt mix
# ----------------------------------------------------------------------

# Standard cells are counted as in the stage reports, without taps,
# fillers, decaps and macros. The block's share adds every tile instance
# at the tile's own count, so the top needs the tile's database.
set slvt_limit_pct 25.0

proc vt_counts {block} {
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
  return [list $cells $slvt]
}

proc check_slvt {what cells slvt} {
  if {$cells == 0} {
    fail "$what holds no standard cells"
    return
  }
  set share [expr {100.0 * $slvt / $cells}]
  set text [format "%s SLVT %d of %d cells (%.1f %%), limit %.0f %%" $what $slvt $cells $share $::slvt_limit_pct]
  if {$share > $::slvt_limit_pct} {
    fail $text
  } else {
    pass $text
  }
}

lassign [vt_counts $block] level_cells level_slvt
check_slvt $level $level_cells $level_slvt

if {[dict get $target tiles] ne ""} {
  if {![info exists ::env(TILE_DATABASE)]} {
    fail "TILE_DATABASE is not set, so the block's SLVT share cannot be counted"
  } else {
    set tile_db [odb::dbDatabase_create]
    if {[catch {odb::read_db $tile_db $::env(TILE_DATABASE)} message] || [$tile_db getChip] eq "NULL"} {
      fail "cannot read the tile database $::env(TILE_DATABASE)"
    } else {
      lassign [vt_counts [[$tile_db getChip] getBlock]] tile_cells tile_slvt
      set tile_count 0
      foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "ptc_tile"} {
          incr tile_count
        }
      }
      check_slvt "block ($tile_count tiles and top)" \
        [expr {$level_cells + $tile_count * $tile_cells}] \
        [expr {$level_slvt + $tile_count * $tile_slvt}]
    }
  }
}

# ----------------------------------------------------------------------
# Pin edges
# ----------------------------------------------------------------------

set die [$block getDieArea]
set misplaced {}
set signal_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  incr signal_pins
  set name [$bterm getName]

  # A pin named in full wins over a pattern.
  set wanted ""
  dict for {edge patterns} [dict get $target edges] {
    if {$name in $patterns} {
      set wanted $edge
    }
  }
  if {$wanted eq ""} {
    dict for {edge patterns} [dict get $target edges] {
      foreach pattern $patterns {
        if {[string match $pattern $name]} {
          set wanted $edge
          break
        }
      }
      if {$wanted ne ""} break
    }
  }

  set boxes [list]
  foreach pin [$bterm getBPins] {
    lappend boxes {*}[$pin getBoxes]
  }
  if {$wanted eq "" || [llength $boxes] == 0} {
    lappend misplaced $name
    continue
  }
  set box [lindex $boxes 0]
  set on_edge [switch $wanted {
    north { expr {[$box yMax] == [$die yMax]} }
    south { expr {[$box yMin] == [$die yMin]} }
    east  { expr {[$box xMax] == [$die xMax]} }
    west  { expr {[$box xMin] == [$die xMin]} }
  }]
  if {!$on_edge} {
    lappend misplaced $name
  }
}
if {[llength $misplaced]} {
  fail "[llength $misplaced] of $signal_pins signal pins are off their edge: [lrange $misplaced 0 9]"
} else {
  pass "all $signal_pins signal pins on their edges"
}

# ----------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------

set top_layer [dict get $target top_layer]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
if {[dict get $settings MAX_ROUTING_LAYER] ne $top_layer} {
  fail "MAX_ROUTING_LAYER is [dict get $settings MAX_ROUTING_LAYER], the target is $top_layer"
} else {
  pass "MAX_ROUTING_LAYER is $top_layer"
}

set high {}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        lappend high [$bterm getName]
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
        lappend high [$net getName]
      }
    }
  }
}
if {[llength $high]} {
  fail "shapes above $top_layer on [lsort -unique $high]"
} else {
  pass "no pin or grid shape above $top_layer"
}

set supply_layer [dict get $target supply_layer]
set supply_pins 0
set wrong_supply {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      incr supply_pins
      if {[[$box getTechLayer] getName] ne $supply_layer} {
        lappend wrong_supply [$bterm getName]
      }
    }
  }
}
if {$supply_pins == 0} {
  fail "no supply pins"
} elseif {[llength $wrong_supply]} {
  fail "supply pins off $supply_layer on [lsort -unique $wrong_supply]"
} else {
  pass "$supply_pins supply pin shapes, all on $supply_layer"
}

# ----------------------------------------------------------------------
# Keep-out
# ----------------------------------------------------------------------

proc um {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

proc in_keepout {x1 y1 x2 y2} {
  lassign $::keepout left bottom right top
  return [expr {$x1 < $right && $x2 > $left && $y1 < $top && $y2 > $bottom}]
}

set keepout_pct [dict get $target keepout_pct]
if {$keepout_pct ne ""} {

  # The keep-out is the largest hard placement blockage. The SRAM pin
  # halos added before global route are hard blockages too.
  set keepout {}
  set largest 0
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    set area [expr {wide([$box getDX]) * [$box getDY]}]
    if {$area > $largest} {
      set largest $area
      set keepout [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }

  if {$keepout eq ""} {
    fail "no keep-out: the database holds no hard placement blockage"
  } else {
    lassign $keepout left bottom right top
    set die_area [expr {wide([$die dx]) * [$die dy]}]
    set share [expr {100.0 * $largest / $die_area}]
    set text [format "keep-out x %s .. %s, y %s .. %s um, %.3f %% of the die" \
      [um $left] [um $right] [um $bottom] [um $top] $share]
    if {$right != [$die xMax] || $top != [$die yMax]} {
      fail "$text, not at the northeast corner ([um [$die xMax]], [um [$die yMax]])"
    } elseif {100 * $largest < $keepout_pct * $die_area} {
      fail "$text, below the specification's $keepout_pct %"
    } else {
      pass $text
    }

    # Routing obstructions
    set clear_layer  [$tech findLayer [dict get $target keepout_clear]]
    set clear_number [$clear_layer getNumber]
    set open_layers {}
    foreach layer [$tech getLayers] {
      if {[$layer getRoutingLevel] == 0 || [$layer getNumber] >= $clear_number} continue
      set covered 0
      foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[$box getTechLayer] eq $layer &&
            [$box xMin] <= $left && [$box yMin] <= $bottom &&
            [$box xMax] >= $right && [$box yMax] >= $top} {
          set covered 1
        }
      }
      if {!$covered} {
        lappend open_layers [$layer getName]
      }
    }
    if {[llength $open_layers]} {
      fail "keep-out not obstructed on $open_layers"
    } else {
      pass "keep-out obstructed on every routing layer below [$clear_layer getName]"
    }

    # Instances
    set intruders {}
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      if {[in_keepout [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
        lappend intruders "[$inst getName] ([[$inst getMaster] getType])"
      }
    }
    if {[llength $intruders]} {
      fail "[llength $intruders] instances overlap the keep-out: [lrange $intruders 0 9]"
    } else {
      pass "no instance overlaps the keep-out ([llength [$block getInsts]] checked)"
    }

    # Wires, vias and pins below the clear layer
    set itr    [odb::dbWirePathItr]
    set path   [odb::dbWirePath]
    set pshape [odb::dbWirePathShape]
    set decoder [odb::dbWireDecoder]
    set routed_nets 0
    set unread 0
    set checked [dict create wire 0 patch 0 via 0 special 0 pin 0]
    set found   [dict create wire 0 patch 0 via 0 special 0 pin 0]
    set found_nets {}
    foreach net [$block getNets] {
      set shapes {}

      set wire [$net getWire]
      if {$wire ne "NULL"} {
        incr routed_nets
        $itr begin $wire
        while {[$itr getNextPath $path]} {
          while {[$itr getNextShape $pshape]} {
            set shape [$pshape cget -shape]
            if {[$shape isVia]} {
              set via [$shape getTechVia]
              if {$via eq "NULL"} {
                set via [$shape getVia]
              }
              dict incr checked via
              lappend shapes via [$via getBottomLayer] \
                [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
            } else {
              dict incr checked wire
              lappend shapes wire [$shape getTechLayer] \
                [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
            }
          }
        }

        # The path iterator skips the router's patches, so they are read
        # from the wire's encoding: opcode 14, then four offsets from the
        # current point.
        $decoder begin $wire
        while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
          if {$opcode != $::odb::dbWireDecoder_RECT} continue
          set index [$decoder getJunctionId]
          if {([$wire getOpcode $index] & 31) != 14} {
            incr unread
            continue
          }
          lassign [$decoder getPoint] x y
          set offsets {}
          for {set i 0} {$i < 4} {incr i} {
            lappend offsets [$wire getData [expr {$index + $i}]]
          }
          lassign $offsets x1 y1 x2 y2
          dict incr checked patch
          lappend shapes patch [$decoder getLayer] \
            [expr {$x + min($x1, $x2)}] [expr {$y + min($y1, $y2)}] \
            [expr {$x + max($x1, $x2)}] [expr {$y + max($y1, $y2)}]
        }
      }

      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          dict incr checked special
          if {[$box isVia]} {
            set via [$box getTechVia]
            if {$via eq "NULL"} {
              set via [$box getBlockVia]
            }
            set layer [$via getBottomLayer]
          } else {
            set layer [$box getTechLayer]
          }
          lappend shapes special $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
      }

      foreach bterm [$net getBTerms] {
        foreach pin [$bterm getBPins] {
          foreach box [$pin getBoxes] {
            dict incr checked pin
            lappend shapes pin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
          }
        }
      }

      foreach {kind layer x1 y1 x2 y2} $shapes {
        if {[in_keepout $x1 $y1 $x2 $y2] && [$layer getNumber] < $clear_number} {
          dict incr found $kind
          lappend found_nets [$net getName]
        }
      }
    }

    set counts [format "%d wire, %d patch, %d via, %d special, %d pin shapes" \
      [dict get $found wire] [dict get $found patch] [dict get $found via] \
      [dict get $found special] [dict get $found pin]]
    set totals [format "%d wire, %d patch, %d via, %d special, %d pin shapes on %d routed nets" \
      [dict get $checked wire] [dict get $checked patch] [dict get $checked via] \
      [dict get $checked special] [dict get $checked pin] $routed_nets]
    if {$unread} {
      fail "$unread wire patches could not be read"
    }
    if {[llength $found_nets]} {
      set found_nets [lsort -unique $found_nets]
      fail "keep-out holds $counts below [$clear_layer getName] on [llength $found_nets] nets: [lrange $found_nets 0 9]"
    } elseif {[info exists ::env(FINAL)] && $routed_nets == 0} {
      fail "the final database holds no signal routing"
    } elseif {!$unread} {
      pass "nothing below [$clear_layer getName] in the keep-out ($totals checked)"
    }
  }
}

# ----------------------------------------------------------------------
# Channels
# ----------------------------------------------------------------------

# Tiles stand in the south row when their centre is below the die's.
set tiles {}
set die_middle [expr {([$die yMin] + [$die yMax]) / 2}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "ptc_tile"} continue
  set box [$inst getBBox]
  set row [expr {[$box yMin] + [$box yMax] < 2 * $die_middle ? "south" : "north"}]
  lappend tiles [list $inst $row [$box xMin] [$box xMax]]
}

set tile_count [dict get $target tiles]
if {$tile_count ne ""} {
  if {[llength $tiles] != $tile_count} {
    fail "[llength $tiles] ptc_tile instances, the target is $tile_count"
  }

  set channel_max [dict get $target channel_max_um]
  if {[dict get $settings CHANNEL_MAX_UM] > $channel_max} {
    fail "CHANNEL_MAX_UM is [dict get $settings CHANNEL_MAX_UM], above the specification's $channel_max um"
  }

  set widths [dict create]
  foreach row {south north} {
    set columns [lsort -integer -index 2 [lsearch -all -inline -index 1 $tiles $row]]
    if {[llength $columns] < 2} {
      fail "[llength $columns] tiles in the $row row, no channel to measure"
      continue
    }
    for {set column 0} {$column < [llength $columns] - 1} {incr column} {
      set gap [expr {[lindex $columns $column+1 2] - [lindex $columns $column 3]}]
      dict lappend widths $column $row $gap
    }
  }

  dict for {column row_widths} $widths {
    set text [format "channel %d|%d" $column [expr {$column + 1}]]
    set over 0
    foreach {row gap} $row_widths {
      append text [format "  %s %8s um" $row [um $gap]]
      if {$gap < 0 || $gap > round($channel_max * $dbu)} {
        set over 1
      }
    }
    if {$over} {
      fail "$text, outside 0 .. $channel_max um"
    } else {
      pass $text
    }
  }
}

# ----------------------------------------------------------------------
# Macro orientation
# ----------------------------------------------------------------------

set sram_count [dict get $target srams]

# The column is stacked in pairs, each lower SRAM R180 and each upper
# one MY, so that a pair's read ports face each other.
proc sram_position {inst} {
  set below 0
  set y [[$inst getBBox] yMin]
  foreach other [[$inst getBlock] getInsts] {
    if {[[$other getMaster] getName] eq [[$inst getMaster] getName] && [[$other getBBox] yMin] < $y} {
      incr below
    }
  }
  return $below
}

if {$sram_count ne ""} {
  set wrong {}
  set tally [dict create]
  set srams 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    set box [$inst getBBox]
    switch [$master getName] {
      ptc_tile {
        set row [expr {[$box yMin] + [$box yMax] < 2 * $die_middle ? "south" : "north"}]
        set wanted [dict get {south R0 north MX} $row]
        set label "$row tiles"
      }
      fakeram7_64x256 {
        incr srams
        set wanted [expr {[sram_position $inst] % 2 ? "MY" : "R180"}]
        set label "SRAMs"
      }
      default {
        lappend wrong "[$inst getName] ([$master getName] has no orientation target)"
        continue
      }
    }
    if {$orient ne $wanted || $status ni {FIRM LOCKED}} {
      lappend wrong "[$inst getName] ($orient $status, wanted $wanted FIRM or LOCKED)"
    } else {
      dict incr tally "$label $wanted"
    }
  }

  if {$srams != $sram_count} {
    fail "$srams fakeram7_64x256 instances, the target is $sram_count"
  }
  if {[llength $wrong]} {
    fail "[llength $wrong] macros in the wrong orientation or status: [lrange $wrong 0 9]"
  } elseif {[dict size $tally] == 0} {
    fail "no macros"
  } else {
    set text {}
    dict for {label count} $tally {
      lappend text "$count $label"
    }
    pass "macros FIRM or LOCKED in orientation: [join $text {, }]"
  }
}

# ----------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------

# The scan path from a net is the one SI pin or scan output that it
# reaches through buffers and inverters.
proc next_on_chain {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV)x} $master]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend found {*}[next_on_chain [$out getNet]]
        }
      }
    } elseif {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend found [list flop $inst]
    } elseif {$master eq "ptc_tile" && [regexp {^scan_in\[(\d+)\]$} [[$iterm getMTerm] getName] -> index]} {
      lappend found [list tile [$inst findITerm "scan_out\[$index\]"]]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend found [list port $bterm]
    }
  }
  return $found
}

set flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr flops
  }
}

set chains 0
set chained 0
set broken {}
foreach bterm [$block getBTerms] {
  if {![string match scan_in* [$bterm getName]]} continue
  set net [$bterm getNet]
  set length 0
  set segments 0
  set end ""
  while {$net ne "NULL" && $length <= $flops && $segments <= 32} {
    set next [next_on_chain $net]
    if {[llength $next] != 1} {
      set end "[llength $next] successors after $length flip-flops"
      break
    }
    lassign [lindex $next 0] kind object
    if {$kind eq "port"} {
      set end [$object getName]
      break
    }
    # A tile's chain runs from its scan_in[k] to its scan_out[k].
    if {$kind eq "tile"} {
      incr segments
      set net [$object getNet]
      continue
    }
    incr length
    set net [[$object findITerm QN] getNet]
  }
  if {[string match scan_out* $end]} {
    incr chains
    incr chained $length
    puts [format "      %-14s -> %-14s %6d flip-flops, %d tile segments" [$bterm getName] $end $length $segments]
  } else {
    lappend broken "[$bterm getName] ($end)"
  }
}

set wanted [dict get $target chains]
if {[dict get $settings SCAN_CHAINS] != $wanted} {
  fail "SCAN_CHAINS is [dict get $settings SCAN_CHAINS], the target is $wanted"
}
if {[llength $broken]} {
  fail "broken chains: $broken"
}
if {$chains != $wanted} {
  fail "$chains complete scan chains, the target is $wanted"
} elseif {$chained != $flops} {
  fail "chains hold $chained of $flops scan flip-flops"
} else {
  pass "$chains scan chains hold all $flops scan flip-flops"
}

# ----------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------

if {$failures} {
  puts "CHECK FAIL ($failures)"
  exit 1
}
puts "CHECK PASS"
exit 0
