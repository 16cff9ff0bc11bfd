# ======================================================================
# check_floorplan.tcl : placed design against floorplan and scan targets
# ======================================================================

# usage: LEVEL=ptc_tile DATABASE=placed.odb CONFIG=flow/ptc_tile/config.mk \
#          openroad -no_init -exit scripts/check_floorplan.tcl

set targets {
  ptc_tile {
    utilization_pct 58
    top_layer       M6
    supply_layer    M6
    chains          4
    edges           {north {*}}
  }
  ptc {
    utilization_pct {}
    top_layer       M7
    supply_layer    M7
    chains          17
    edges           {west {din*} east {dout*} north {s_axi_*} south {clk aclk rst_n s_axi_aresetn scan_*}}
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
