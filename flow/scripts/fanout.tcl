# ======================================================================
# fanout.tcl : register loads traced through buffers and inverters
# ======================================================================

# A register's loads are the pins that it reaches through buffers and
# inverters, so that a buffer tree from synthesis or repair does not
# hide a wide fanout. Each sink is {kind object parity}, with parity 1
# behind an odd number of inverters.
proc trace_loads {net parity sinks_name repeaters_name} {
  upvar $sinks_name sinks
  upvar $repeaters_name repeaters

  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV)x} [[$inst getMaster] getName] -> kind]} {
      lappend repeaters $inst
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          trace_loads [$out getNet] [expr {$kind eq "INV" ? !$parity : $parity}] sinks repeaters
        }
      }
    } else {
      lappend sinks [list iterm $iterm $parity]
    }
  }
  foreach bterm [$net getBTerms] {
    lappend sinks [list bterm $bterm $parity]
  }
}

proc register_loads {inst} {
  set sinks {}
  set repeaters {}
  set net [[$inst findITerm QN] getNet]
  if {$net ne "NULL"} {
    trace_loads $net 0 sinks repeaters
  }
  return $sinks
}

proc scan_registers {block} {
  set registers {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend registers $inst
    }
  }
  return $registers
}

proc sink_location {sink} {
  lassign $sink kind object
  if {$kind eq "bterm"} {
    set box [$object getBBox]
    return [list [$box xCenter] [$box yCenter]]
  }
  return [[$object getInst] getLocation]
}

# Split the sinks along their wider spread into groups of at most the
# limit, keeping the group sizes even.
proc split_sinks {sinks groups} {
  if {$groups <= 1} {
    return [list $sinks]
  }
  set xs {}
  set ys {}
  foreach sink $sinks {
    lassign [sink_location $sink] x y
    lappend xs $x
    lappend ys $y
  }
  set x_spread [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set y_spread [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$x_spread >= $y_spread ? 0 : 1}]

  set keyed {}
  foreach sink $sinks {
    lappend keyed [list [lindex [sink_location $sink] $axis] $sink]
  }
  set sorted {}
  foreach entry [lsort -integer -index 0 $keyed] {
    lappend sorted [lindex $entry 1]
  }

  set first_groups [expr {($groups + 1) / 2}]
  set cut [expr {round(double([llength $sorted]) * $first_groups / $groups)}]
  return [concat \
    [split_sinks [lrange $sorted 0 [expr {$cut - 1}]] $first_groups] \
    [split_sinks [lrange $sorted $cut end] [expr {$groups - $first_groups}]]]
}

proc centroid {sinks} {
  set x 0.0
  set y 0.0
  foreach sink $sinks {
    lassign [sink_location $sink] sx sy
    set x [expr {$x + $sx}]
    set y [expr {$y + $sy}]
  }
  set count [llength $sinks]
  return [list [expr {round($x / $count)}] [expr {round($y / $count)}]]
}

# Drive the loads of a wide net through a new tree of buffers, each
# placed at the centre of its group, level by level until the driver
# sees no more than one group. Buffers already on the net are removed.
proc build_buffer_tree {net group_size leaf_master trunk_master} {
  set block [$net getBlock]
  set sinks {}
  set repeaters {}
  trace_loads $net 0 sinks repeaters
  if {[lsearch -index 2 $sinks 1] >= 0 || [lsearch -index 0 $sinks bterm] >= 0} {
    error "[$net getName] reaches an inverted load or a port, and is left as it is"
  }
  foreach sink $sinks {
    [lindex $sink 1] disconnect
  }
  foreach repeater [lsort -unique $repeaters] {
    foreach iterm [$repeater getITerms] {
      set old [$iterm getNet]
      if {[$iterm isOutputSignal] && $old ne "NULL"} {
        $iterm disconnect
        odb::dbNet_destroy $old
      }
    }
    odb::dbInst_destroy $repeater
  }

  set level 0
  set master [[ord::get_db] findMaster $leaf_master]
  set buffers 0
  while {[llength $sinks] > $group_size} {
    set groups [split_sinks $sinks [expr {int(ceil(double([llength $sinks]) / $group_size))}]]
    set next {}
    set index 0
    foreach group $groups {
      set name "[$net getName]_tree${level}_$index"
      set buffer [odb::dbInst_create $block $master $name]
      set output [odb::dbNet_create $block "${name}_out"]
      foreach sink $group {
        set iterm [lindex $sink 1]
        if {[$iterm getNet] ne "NULL"} {
          $iterm disconnect
        }
        $iterm connect $output
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $output
      $buffer setLocation {*}[centroid $group]
      $buffer setPlacementStatus PLACED
      lappend next [list iterm [$buffer findITerm A] 0]
      incr index
      incr buffers
    }
    set sinks $next
    set master [[ord::get_db] findMaster $trunk_master]
    incr level
  }
  return $buffers
}
