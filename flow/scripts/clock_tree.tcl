# ======================================================================
# clock_tree.tcl : clock tree and timing repair after it
# ======================================================================

source [file dirname [info script]]/load.tcl
load_stage 3_5_detail_place.odb

set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# The platform estimates clock wires at 51 ohm/um, while the tree is
# routed on M4 and M5 at about 20. The estimate on M5 keeps the builder
# from inserting buffers that the routed tree does not need.
set_wire_rc -clock -layer M5

# ----------------------------------------------------------------------
# Clock sinks before the tree
# ----------------------------------------------------------------------

# Every input on a net that clocks a cell, kept by name with its net.
proc clock_sinks {} {
  set sinks {}
  foreach net [[ord::get_db_block] getNets] {
    set inputs  {}
    set clocked 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      lappend inputs [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
      if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
        set clocked 1
      }
    }
    if {$clocked} {
      foreach input $inputs {
        lappend sinks [list {*}$input [$net getName]]
      }
    }
  }
  return $sinks
}

# Sinks of the list that are now open, each with its instance and pin.
proc open_sinks {sinks} {
  set block [ord::get_db_block]
  set open {}
  foreach sink $sinks {
    lassign $sink inst_name pin_name net_name
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} continue
    set iterm [$inst findITerm $pin_name]
    if {[$iterm getNet] eq "NULL"} {
      lappend open [list $iterm $net_name]
    }
  }
  return $open
}

set sinks_before [clock_sinks]

if {[info exists ::env(LEVEL_CLOCK_TREE_TCL)]} {
  source $::env(LEVEL_CLOCK_TREE_TCL)
} else {
  clock_tree_synthesis \
    -root_buf $::env(CTS_ROOT_BUFFER) \
    -buf_list $::env(CTS_BUFFERS) \
    -sink_clustering_enable \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
    -repair_clock_nets
}

# ----------------------------------------------------------------------
# Sinks dropped by the builder
# ----------------------------------------------------------------------

# The builder can leave a sink on no leaf at all. On the top it left the
# CLK pin of one phasor entry's clock gate open, so that entry's ten
# registers had no clock. A dropped sink is put on the nearest leaf net
# of its own tree that already drives the same cell.
proc tree_leaves {root} {
  set leaves {}
  set nets [list $root]
  while {[llength $nets]} {
    set net  [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set sink 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      } else {
        set sink 1
      }
    }
    if {$sink} {
      lappend leaves $net
    }
  }
  return $leaves
}

set block [ord::get_db_block]
set dropped [open_sinks $sinks_before]
foreach entry $dropped {
  lassign $entry iterm net_name
  set inst   [$iterm getInst]
  set master [$inst getMaster]
  set root   [$block findNet $net_name]
  if {$root eq "NULL"} {
    error "[$inst getName]/[[$iterm getMTerm] getName] is open and its net $net_name is gone"
  }

  set leaves [tree_leaves $root]
  set alike {}
  foreach leaf $leaves {
    foreach load [$leaf getITerms] {
      if {[$load isInputSignal] && [[$load getInst] getMaster] eq $master} {
        lappend alike $leaf
        break
      }
    }
  }
  if {[llength $alike]} {
    set leaves $alike
  }

  lassign [$inst getLocation] x y
  set best NULL
  set best_distance -1
  foreach leaf $leaves {
    foreach driver [$leaf getITerms] {
      if {![$driver isOutputSignal]} continue
      lassign [$driver getAvgXY] found dx dy
      set distance [expr {abs($dx - $x) + abs($dy - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
  }
  if {$best eq "NULL"} {
    error "[$inst getName]/[[$iterm getMTerm] getName] is open and $net_name has no leaf net"
  }
  $iterm connect $best
  puts [format "Dropped sink %s/%s put on %s, %.1f um away" [$inst getName] \
    [[$iterm getMTerm] getName] [$best getName] \
    [expr {double($best_distance) / [$block getDbUnitsPerMicron]}]]
}

# A connection made in the database leaves the estimated parasitics
# stale, and the next buffer insertion stops with EST-0104.
if {[llength $dropped]} {
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------
# Registers left on trunk nets
# ----------------------------------------------------------------------

# The builder hangs a few stray registers on a trunk net beside its
# buffers, far from the driver, and their clock slew then breaks the
# limit. Each gets a leaf buffer of its own at its clock pin. A leaf net
# that also feeds a buffer is left as built.
set stray_count 0
foreach net [get_nets -quiet clknet_*] {
  if {[string match *_leaf_* [get_full_name $net]]} continue
  set buffers   0
  set registers {}
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    set master [[$inst getMaster] getName]
    if {[get_property $pin lib_pin_name] eq "CLK"} {
      if {![string match ICG* $master]} { lappend registers $pin }
    } elseif {[string match BUF* $master]} {
      incr buffers
    }
  }
  if {$buffers == 0} continue

  foreach pin $registers {
    set location [[[sta::sta_to_db_pin $pin] getInst] getLocation]
    set x [expr {double([lindex $location 0]) / 1000}]
    set y [expr {double([lindex $location 1]) / 1000}]
    insert_buffer -buffer_cell $::env(TREE_STRAY_BUFFER) -load_pins $pin \
      -location [list $x $y] -buffer_name clkbuf_stray_$stray_count \
      -net_name clknet_stray_$stray_count
    incr stray_count
  }
}
puts "Stray registers given a leaf buffer: $stray_count"

# ----------------------------------------------------------------------
# Constraints again on the built tree
# ----------------------------------------------------------------------

# The port budgets count from the mean arrival at the registers, which
# only exists once the tree is built.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5

estimate_parasitics -placement
detailed_placement

# ----------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------

estimate_parasitics -placement
repair_design -slew_margin $::env(REPAIR_SLEW_MARGIN_PCT) -cap_margin $::env(REPAIR_SLEW_MARGIN_PCT)

estimate_parasitics -placement
repair_timing -setup -skip_last_gasp -skip_gate_cloning \
  -setup_margin $::env(SETUP_MARGIN_PS)

# Hold inside a block reads a few ps worse in flat timing than alone,
# so the block keeps a margin.
estimate_parasitics -placement
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) \
  -max_buffer_percent 20

detailed_placement
check_placement -verbose

# no clock sink left open
set dropped [open_sinks $sinks_before]
if {[llength $dropped]} {
  lassign [lindex $dropped 0] iterm net_name
  error "[llength $dropped] clock sinks are open, first [[$iterm getInst] getName]/[[$iterm getMTerm] getName] of $net_name"
}

save_stage

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

estimate_parasitics -placement
report_clock_skew -digits 1
report_clock_min_period
report_corner_slack
report_tns -digits 1

