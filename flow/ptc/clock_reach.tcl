# ======================================================================
# clock_reach.tcl : clock sinks far from the buffer that drives them
# ======================================================================

# In run P10 the tree builder hung the reset synchronizer's first stage,
# which stands beside the rst_n pin, on a cluster 150 um away, and its
# long-wire repair then put three buffers on that wire: 166 ps of wire
# and a 499 ps slew at the register's clock pin at FF. In P9 the same
# register had a leaf buffer 18 um away. The register tree's clusters
# are at most CTS_CLUSTER_DIAMETER wide, so a sink much farther than
# that from its driver has been hung on the wrong cluster.
#
# far_clock_sinks lists such sinks; hang_far_sinks moves each to the
# nearest leaf buffer under the same clock gate (or the same port, for
# the ungated tree) that drives the same kind of sink (registers or
# clock gates), and removes the buffers left without a load.

# The cell that a clock net starts from, through any buffers: a clock
# gate's or register's instance name, or "port:NAME".
proc clock_source {net} {
  while 1 {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return "port:[[lindex $bterms 0] getName]"
    }
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        break
      }
    }
    if {$driver eq {}} {
      return "undriven:[$net getName]"
    }
    set inst [$driver getInst]
    if {![regexp {^BUF} [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return "undriven:[$inst getName]"
    }
  }
}

proc inst_centre_um {inst} {
  set box [$inst getBBox]
  set d [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $d}] \
               [expr {([$box yMin] + [$box yMax]) / 2.0 / $d}]]
}

proc manhattan_um {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Sinks of the clock nets that are not buffers (registers and clock
# gates; hard macros are left out), driven by a buffer farther than
# reach_um away: a list of {iterm driver distance_um}.
proc far_clock_sinks {reach_um} {
  set far {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        break
      }
    }
    if {$driver eq {} || ![regexp {^BUF} [[$driver getMaster] getName]]} continue
    set from [inst_centre_um $driver]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [regexp {^BUF} [$master getName]]} continue
      set distance [manhattan_um $from [inst_centre_um $inst]]
      if {$distance > $reach_um} {
        lappend far [list $iterm $driver $distance]
      }
    }
  }
  return $far
}

proc report_far_sinks {far label} {
  puts "$label: [llength $far] clock sinks farther than their reach from their driver"
  foreach item $far {
    lassign $item iterm driver distance
    puts [format "  %s/%s from %s: %.1f um" [[$iterm getInst] getName] \
      [[$iterm getMTerm] getName] [$driver getName] $distance]
  }
}

# The kind of a clock sink: the register tree and the clock gates' tree
# part at the spine buffer, and their leaves arrive at different times.
proc sink_kind {inst} {
  if {[regexp {^ICG} [[$inst getMaster] getName]]} {
    return gate
  }
  return register
}

# Leaf buffers: buffers on a clock net that drive at least one register
# or clock gate and no hard macro, by clock source and kind of sink.
proc leaf_buffers {} {
  set leaves {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^BUF} [[$inst getMaster] getName]]} continue
    set out [[$inst findITerm Y] getNet]
    if {$out eq "NULL" || [$out getSigType] ne "CLOCK"} continue
    set kinds {}
    foreach iterm [$out getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock]} {
        set kinds {}
        break
      }
      if {![regexp {^BUF} [$master getName]]} {
        lappend kinds [sink_kind [$iterm getInst]]
      }
    }
    foreach kind [lsort -unique $kinds] {
      dict lappend leaves [list [clock_source $out] $kind] $inst
    }
  }
  return $leaves
}

# Each far sink goes to the nearest leaf of its own clock source, where
# that leaf is nearer than its present driver. Returns the count moved.
proc hang_far_sinks {reach_um} {
  set far [far_clock_sinks $reach_um]
  report_far_sinks $far "Before"
  if {![llength $far]} {
    return 0
  }
  # The drivers of far sinks are the chains to be undone, not leaves to
  # hang on.
  set stray {}
  foreach item $far {
    dict set stray [[lindex $item 1] getName] 1
  }
  set leaves [leaf_buffers]
  set moved 0
  foreach item $far {
    lassign $item iterm driver distance
    set source [list [clock_source [$iterm getNet]] [sink_kind [$iterm getInst]]]
    if {![dict exists $leaves $source]} continue
    set at [inst_centre_um [$iterm getInst]]
    set best {}
    set best_distance $distance
    foreach leaf [dict get $leaves $source] {
      if {[dict exists $stray [$leaf getName]]} continue
      set d [manhattan_um $at [inst_centre_um $leaf]]
      if {$d < $best_distance} {
        set best $leaf
        set best_distance $d
      }
    }
    if {$best eq {}} continue
    $iterm disconnect
    $iterm connect [[$best findITerm Y] getNet]
    puts [format "  %s/%s moved from %s (%.1f um) to %s (%.1f um)" \
      [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
      [$driver getName] $distance [$best getName] $best_distance]
    incr moved
  }

  set removed [remove_idle_clock_buffers]
  puts "Far clock sinks moved: $moved, buffers left without a load removed: $removed"
  return $moved
}

# Clock buffers left without a load go, up the chain.
proc remove_idle_clock_buffers {} {
  set removed 0
  while 1 {
    set idle {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {![regexp {^BUF} [[$inst getMaster] getName]]} continue
      set out [[$inst findITerm Y] getNet]
      if {$out eq "NULL" || [$out getSigType] ne "CLOCK"} continue
      set loads 0
      foreach iterm [$out getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        }
      }
      if {!$loads && ![llength [$out getBTerms]]} {
        lappend idle $inst
      }
    }
    if {![llength $idle]} break
    foreach inst $idle {
      set out [[$inst findITerm Y] getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $out
      incr removed
    }
  }
  return $removed
}

# ----------------------------------------------------------------------
# Late branches
# ----------------------------------------------------------------------

# The builder can hang a few registers far from the rest, such as the
# dout_valid register at the southeast corner, on a branch that it runs
# from the middle of the die through long-wire buffers. In run P11 that
# register was clocked 134 ps after the register mean at SS, beyond the
# port skew limit, while it stood 20 um from its leaf buffer.
#
# move_late_branches takes each register leaf of the ungated tree that
# drives a port register and is more than late_ps after the register
# mean at SS, and hangs the chain of single-load buffers above it on the
# input of one of its ancestors instead: each ancestor in turn is tried
# and measured, and the one that brings the leaf nearest the mean wins,
# a late result counting against it more than an early one. Delay
# buffers (delay_ahead in clock_tree.tcl) then take up what it gained
# beyond tolerance_ps. A greedy climb that stopped at the first ancestor
# that made the leaf later left the dout_valid register's leaf 115.7 ps
# late, since the builder's branch turns back on itself before it leaves
# the middle of the die. Run on every late leaf, the step also moved six
# leaves about 60 ps forward, among them the tracker's loop_out,
# nco_phase and integral registers, and setup after the tree was
# -117 ps at u_tracker.loop_out[16] (P11: -43 ps), so other leaves are
# left to timing repair.

proc net_driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return {}
}

proc input_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc register_clock_pins {leaf} {
  set pins {}
  foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal] && [sink_kind [$iterm getInst]] eq "register" &&
        ![regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
      lappend pins $iterm
    }
  }
  return $pins
}

# A register whose D is driven from a port, or whose output reaches a
# port, through buffers and inverters
proc port_register {inst} {
  set data   [$inst findITerm D]
  set output [$inst findITerm QN]
  if {$data eq "NULL" || $output eq "NULL"} {
    return 0
  }
  set net [$data getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return 1
    }
    set driver [net_driver_inst $net]
    if {$driver eq {} || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} break
    set net [[$driver findITerm A] getNet]
  }
  set pending [list [$output getNet]]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {$net eq "NULL"} continue
    if {[llength [$net getBTerms]]} {
      return 1
    }
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[$load getMaster] getName]]} {
        lappend pending [[$load findITerm Y] getNet]
      }
    }
  }
  return 0
}

proc branch_late_ps {pins} {
  estimate_parasitics -placement
  return [expr {[mean_arrival_ps $pins slow] - [mean_clock_arrival clk slow]}]
}

# Late time counts in full, early time beyond the tolerance at a third,
# because delay buffers take it up.
proc lateness_cost {late tolerance} {
  if {$late > $tolerance} {
    return $late
  }
  if {$late >= -$tolerance} {
    return 0.0
  }
  return [expr {(-$late - $tolerance) / 3.0}]
}

proc move_late_branches {late_ps tolerance_ps stop_net} {
  set leaves [leaf_buffers]
  if {![dict exists $leaves {port:clk register}]} {
    error "no register leaves under the clk port"
  }
  estimate_parasitics -placement
  set target [mean_clock_arrival clk slow]
  set late_leaves {}
  foreach leaf [dict get $leaves {port:clk register}] {
    set pins [register_clock_pins $leaf]
    set ports 0
    foreach pin $pins {
      incr ports [port_register [$pin getInst]]
    }
    if {!$ports} continue
    set late [expr {[mean_arrival_ps $pins slow] - $target}]
    if {$late > $late_ps} {
      lappend late_leaves [list $leaf $pins $late]
    }
  }
  puts [format "Port register leaves more than %s ps after the mean (%.1f ps at SS): %d" \
    $late_ps $target [llength $late_leaves]]

  set moved 0
  foreach item $late_leaves {
    lassign $item leaf pins late
    set first $late
    set top $leaf
    while 1 {
      set driver [net_driver_inst [[$top findITerm A] getNet]]
      if {$driver eq {} || ![regexp {^BUF} [[$driver getMaster] getName]] ||
          [input_count [[$top findITerm A] getNet]] != 1} break
      set top $driver
    }

    set candidates {}
    set driver [net_driver_inst [[$top findITerm A] getNet]]
    while {$driver ne {} && [regexp {^BUF} [[$driver getMaster] getName]] && [llength $candidates] < 12} {
      set up_net [[$driver findITerm A] getNet]
      if {$up_net eq $stop_net} break
      lappend candidates $up_net
      set driver [net_driver_inst $up_net]
    }

    set best_net [[$top findITerm A] getNet]
    set best $late
    set steps 0
    set level 0
    foreach net $candidates {
      incr level
      [$top findITerm A] disconnect
      [$top findITerm A] connect $net
      set now [branch_late_ps $pins]
      if {[lateness_cost $now $tolerance_ps] < [lateness_cost $best $tolerance_ps]} {
        set best $now
        set best_net $net
        set steps $level
      }
      if {$now < -$tolerance_ps} break
    }
    if {[[$top findITerm A] getNet] ne $best_net} {
      [$top findITerm A] disconnect
      [$top findITerm A] connect $best_net
      set best [branch_late_ps $pins]
    }
    set late $best

    set delays 0
    while {$late < -$tolerance_ps && $delays < $::env(TREE_BALANCE_MAX_BUFFERS)} {
      set top [delay_ahead $top]
      set late [branch_late_ps $pins]
      incr delays
    }
    puts [format "  %s (%d registers): %+.1f ps, moved up %d of %d levels tried, %d delay buffers, now %+.1f ps" \
      [$leaf getName] [llength $pins] $first $steps $level $delays $late]
    incr moved
  }
  puts "Clock buffers left without a load removed: [remove_idle_clock_buffers]"
  return $moved
}
