# ======================================================================
# scan_chains.tcl : top chains through the tile chains
# ======================================================================

# Chain j (0 to 15) enters tile j/2 from scan_in[j], as in the RTL, and
# leaves it from tile chain 2(j mod 2) + 1. Its share of the top's clk
# flip-flops follows the tile, from the tile's last pin to scan_out[j].
# Chain 16 holds the aclk flip-flops alone.

set tile_chains 16

proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [[lindex $bterms 0] getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} break
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      break
    }
  }
  error "no clock port found for [$inst getName]"
}

proc centre {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_centre {bterm} {
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Nearest neighbour from the start point, so that the chain walks
# through its share without long jumps.
proc walk {insts start} {
  set left {}
  foreach inst $insts {
    lappend left [list $inst {*}[$inst getLocation]]
  }
  set order {}
  lassign $start x y
  while {[llength $left]} {
    set best 0
    set best_distance -1
    set index 0
    foreach entry $left {
      set d [expr {abs([lindex $entry 1] - $x) + abs([lindex $entry 2] - $y)}]
      if {$best_distance < 0 || $d < $best_distance} {
        set best $index
        set best_distance $d
      }
      incr index
    }
    lassign [lindex $left $best] inst x y
    lappend order $inst
    set left [lreplace $left $best $best]
  }
  return $order
}

# Join a chain's segment: from_net feeds the first SI, and the last QN
# drives the scan output port.
proc stitch {order from_net scan_out} {
  set previous $from_net
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst]
  }
  $scan_out connect $previous
}

# Detach a scan output port from what the RTL gave it. Buffers that
# placement put on the way, and a tie cell, are removed once they drive
# nothing. The net that is left holds the tile pin, if any.
proc release_port {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return NULL
  }
  $bterm disconnect
  while {[llength [$net getBTerms]] == 0} {
    set driver NULL
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0 || $driver eq "NULL"} break
    set master [[$driver getMaster] getName]
    if {[string match TIE* $master]} {
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      return NULL
    }
    if {![regexp {^BUF} $master]} break
    set upstream [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $upstream
  }
  return $net
}

# ----------------------------------------------------------------------
# Flip-flops by clock
# ----------------------------------------------------------------------

set core_registers {}
set axi_registers {}
foreach inst [scan_registers $block] {
  switch [clock_port $inst] {
    clk     { lappend core_registers $inst }
    aclk    { lappend axi_registers $inst }
    default { error "[$inst getName] is clocked by neither clk nor aclk" }
  }
}
puts "Top flip-flops: [llength $core_registers] on clk, [llength $axi_registers] on aclk"

# ----------------------------------------------------------------------
# Tile chain ends
# ----------------------------------------------------------------------

# The net on scan_out[j] comes from the tile pin that ends the chain's
# tile segments. Its placed pin is where the top segment starts.
set starts {}
set tile_nets {}
for {set j 0} {$j < $tile_chains} {incr j} {
  set port [$block findBTerm "scan_out\[$j\]"]
  set net [release_port $port]
  if {$net eq "NULL"} {
    error "scan_out\[$j\] is not driven by a tile"
  }
  set tile_pin NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq "ptc_tile"} {
      set tile_pin $iterm
    }
  }
  if {$tile_pin eq "NULL"} {
    error "scan_out\[$j\] is not driven by a tile"
  }
  lappend tile_nets $net
  lappend starts [centre $tile_pin]
}

# ----------------------------------------------------------------------
# Shares of the clk flip-flops
# ----------------------------------------------------------------------

# The flip-flop nearest each chain's output port is taken first, so that
# every chain ends beside its port.
set reserved [dict create]
proc nearest_free {registers point} {
  set best NULL
  set best_distance -1
  foreach inst $registers {
    if {[dict exists $::reserved $inst]} continue
    set d [distance [$inst getLocation] $point]
    if {$best_distance < 0 || $d < $best_distance} {
      set best $inst
      set best_distance $d
    }
  }
  dict set ::reserved $best 1
  return $best
}
for {set j 0} {$j < $tile_chains} {incr j} {
  set chain_end($j)   [nearest_free $core_registers [port_centre [$block findBTerm "scan_out\[$j\]"]]]
}

# Each other flip-flop goes to the nearest tile chain end that still has
# room, up to an even split.
set capacity [expr {int(ceil(double([llength $core_registers]) / $tile_chains)) - 1}]
set pairs {}
foreach inst $core_registers {
  if {[dict exists $reserved $inst]} continue
  set location [$inst getLocation]
  for {set j 0} {$j < $tile_chains} {incr j} {
    lappend pairs [list [distance $location [lindex $starts $j]] $j $inst]
  }
}

set taken [dict create]
set shares [lrepeat $tile_chains {}]
set sizes  [lrepeat $tile_chains 0]
foreach pair [lsort -integer -index 0 $pairs] {
  lassign $pair d j inst
  if {[dict exists $taken $inst] || [lindex $sizes $j] >= $capacity} continue
  dict set taken $inst 1
  lset shares $j [concat [lindex $shares $j] [list $inst]]
  lset sizes $j [expr {[lindex $sizes $j] + 1}]
}

# ----------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------

set listing [open $::env(REPORTS_DIR)/scan_chains.txt w]

# The tile's scan inputs stay on their ports, as the RTL has them, so
# that equivalence sees the same macro inputs. The top's share is walked
# out from the tile's last pin and ends beside scan_out[j]. Links between
# flip-flops have the whole cycle.
for {set j 0} {$j < $tile_chains} {incr j} {
  set out_port [$block findBTerm "scan_out\[$j\]"]
  set tail [concat [walk [lindex $shares $j] [lindex $starts $j]] [list $chain_end($j)]]
  stitch $tail [lindex $tile_nets $j] $out_port

  puts $listing "chain $j tile [expr {$j / 2}], [llength $tail] top flip-flops"
  puts $listing "  u_tile_[expr {$j / 2}]"
  foreach inst $tail {
    puts $listing "  [$inst getName]"
  }
  puts [format "Chain %2d: tile %d, %4d top flip-flops" $j [expr {$j / 2}] [llength $tail]]
}

set scan_in  [$block findBTerm "scan_in\[16\]"]
set scan_out [$block findBTerm "scan_out\[16\]"]
release_port $scan_out
set first [$scan_in getNet]
if {$first eq "NULL"} {
  set first [odb::dbNet_create $block scan_in_16]
  $scan_in connect $first
}
# Chain 16 starts and ends under the west block. Its west half is
# walked from scan_in[16] and its east half back from scan_out[16].
set middle [expr {[llength $axi_registers] / 2}]
set by_x   [by_axis $axi_registers 0]
set order  [concat [walk [lrange $by_x 0 [expr {$middle - 1}]] [port_centre $scan_in]] \
  [lreverse [walk [lrange $by_x $middle end] [port_centre $scan_out]]]]
stitch $order $first $scan_out
puts $listing "chain 16 [llength $order] aclk flip-flops"
foreach inst $order {
  puts $listing "  [$inst getName]"
}
puts [format "Chain 16: aclk, %5d flip-flops" [llength $order]]

close $listing
