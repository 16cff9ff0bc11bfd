# ======================================================================
# clock_tree.tcl : top clock trees, SRAM lead and aclk balance
# ======================================================================

set block [ord::get_db_block]

# ----------------------------------------------------------------------
# SRAM clock pins off the tree
# ----------------------------------------------------------------------

# The builder puts SRAMs and tiles on one macro tree, which clocked an
# SRAM far ahead of its registers. The SRAM pins are hung on the
# register tree afterwards at a point that gives the lead of the
# floorplan's SRAM clock budget.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
    set iterm [$inst findITerm clk]
    lappend sram_clock_pins [list $iterm [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
if {[llength $sram_clock_pins] != 4} {
  error "expected four SRAM clock pins, found [llength $sram_clock_pins]"
}

# ----------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------

# The tiles are macro sinks, balanced with the insertion delay that
# their timing views carry.
clock_tree_synthesis \
  -root_buf $::env(CTS_ROOT_BUFFER) \
  -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -repair_clock_nets

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# ----------------------------------------------------------------------
# SRAM clock lead
# ----------------------------------------------------------------------

# Arrival in ps at the slow corner, midway between early and late.
proc clock_arrival_ps {pin_name clock} {
  set pin [get_pins $pin_name]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $times $clock slow]} {
    return {}
  }
  return [expr {[dict get $times $clock slow] * 1e12}]
}

set clk_net_names {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    lappend clk_net_names [$net getName]
  }
}

set register_mean [expr {[mean_clock_arrival clk slow]}]
set target [expr {$register_mean - $::env(SRAM_CLOCK_LEAD_PS)}]
puts [format "clk register mean arrival %.1f ps, SRAM target %.1f ps" $register_mean $target]

# Nets that a clock net reaches through buffers alone, itself included
proc buffered_nets {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue]} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lappend found $current
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^BUF} [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend queue $output
        }
      }
    }
  }
  return $found
}

# An SRAM stays on the tree of its own net. Run P4 hung one on a leaf
# behind the input stage's clock gate, which the equivalence check of
# sign-off caught as a changed macro clock.
foreach entry $sram_clock_pins {
  lassign $entry iterm root_name
  set sram [$iterm getInst]
  set root [$block findNet $root_name]
  if {$root eq "NULL"} {
    error "the clock net $root_name of [$sram getName] is gone after the tree"
  }
  lassign [$iterm getAvgXY] found x y
  set best {}
  set best_score 1e30
  foreach net [buffered_nets $root] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver {}
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq {}} continue
    set driver_inst [$driver getInst]
    if {![regexp {^(BUF|INV)} [[$driver_inst getMaster] getName]]} continue
    set arrival [clock_arrival_ps "[$driver_inst getName]/[[$driver getMTerm] getName]" clk]
    if {$arrival eq {}} continue
    lassign [$driver getAvgXY] found dx dy
    set distance [expr {(abs($dx - $x) + abs($dy - $y)) / double([$block getDbUnitsPerMicron])}]
    # 1 ps of arrival error weighs as much as 2 um of wire
    set score [expr {abs($arrival - $target) * 2.0 + $distance}]
    if {$score < $best_score} {
      set best_score $score
      set best [list $net $arrival $distance]
    }
  }
  if {$best eq {}} {
    error "no clock net found for [$sram getName]"
  }
  lassign $best net arrival distance
  $iterm connect $net
  puts [format "%s clock on %s, driver arrival %.1f ps, %.1f um away" \
    [$sram getName] [$net getName] $arrival $distance]
}

estimate_parasitics -placement

# ----------------------------------------------------------------------
# aclk balance
# ----------------------------------------------------------------------

# Paths between aclk and clk are ordinary clk paths at the register
# file, so the smaller aclk tree is delayed at its root to the clk mean.
set aclk_mean [mean_clock_arrival aclk slow]
set clk_mean  [mean_clock_arrival clk slow]
puts [format "mean arrival: clk %.1f ps, aclk %.1f ps" $clk_mean $aclk_mean]
set shortfall [expr {$clk_mean - $aclk_mean}]
set count 0
set root_net [[[$block findBTerm aclk] getNet] getName]
while {$shortfall > $::env(ACLK_BALANCE_PS) && $count < $::env(ACLK_BALANCE_MAX_BUFFERS)} {
  set name aclk_balance_$count
  set driven [get_nets $root_net]
  insert_buffer -net $driven -buffer_cell $::env(ACLK_BALANCE_BUFFER) \
    -buffer_name $name -net_name ${name}_net
  detailed_placement
  estimate_parasitics -placement
  set aclk_mean [mean_clock_arrival aclk slow]
  set shortfall [expr {$clk_mean - $aclk_mean}]
  incr count
}
puts [format "aclk balance buffers %d, mean arrival: clk %.1f ps, aclk %.1f ps" \
  $count $clk_mean $aclk_mean]
