# ======================================================================
# clock_tree.tcl : top clock distribution (floorplan section 8)
# ======================================================================

# The top's clock has four parts, built in this order:
#
#   gate groups    every clock gate whose registers spread wider than a
#                  leaf cluster is cloned by placed location, so that no
#                  gated branch spans the die;
#   register tree  the stock builder over the top's registers and clock
#                  gates alone, with the tiles and SRAMs taken off;
#   trunk          from the clk pin at the foot of channel 1 up that
#                  channel to a buffer in the spine, which drives the
#                  register tree's root and the tiles' branch; the tiles'
#                  branch runs west and east along the spine to a leaf
#                  buffer at each tile's clock pin, so that the tiles'
#                  registers (pin plus the insertion delay of the tile's
#                  timing view) meet the top's registers;
#   SRAM branch    from the spine buffer to a leaf buffer at each SRAM
#                  clock pin, delayed to the SRAM lead.
#
# In run P7 the output stage's one gate drove 513 registers along a
# 197 um column and reached them up to 442 ps after its own clock pin.
# The builder balanced every other register against that branch with
# 134 delay buffers (mean arrival 710 ps at SS), and the trunk was
# padded to match. The register tree and the trunk also parted at the
# clk pin, so no pessimism was removed between a tile and the top.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc um_to_dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc global_connect_inst {inst} {
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    if {$name eq "VDD"} {
      $iterm connect [[ord::get_db_block] findNet VDD]
      $iterm setSpecial
    } elseif {$name eq "VSS"} {
      $iterm connect [[ord::get_db_block] findNet VSS]
      $iterm setSpecial
    }
  }
}

# ----------------------------------------------------------------------
# Buffers placed by hand
# ----------------------------------------------------------------------

# A buffer at (x, y) in um from in_net to a new net, marked as clock.
proc place_buffer {name master_name x y in_net} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "no cell $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  set out_net [odb::dbNet_create $block ${name}_net]
  $out_net setSigType CLOCK
  [$inst findITerm A] connect $in_net
  [$inst findITerm Y] connect $out_net
  $inst setLocation [um_to_dbu $x] [um_to_dbu $y]
  $inst setPlacementStatus PLACED
  global_connect_inst $inst
  return $inst
}

proc out_net {inst} {
  return [[$inst findITerm Y] getNet]
}

proc pin_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    error "no location for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  set d [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double($x) / $d}] [expr {double($y) / $d}]]
}

# One delay buffer ahead of inst, at the same place: the buffer takes
# inst's input net and inst then hangs on the buffer's own net.
set delay_count 0
proc delay_ahead {inst} {
  global delay_count
  set input [[$inst findITerm A] getNet]
  lassign [$inst getLocation] x y
  set d [[ord::get_db_block] getDbUnitsPerMicron]
  set buffer [place_buffer clk_delay_$delay_count $::env(TREE_DELAY_BUFFER) \
    [expr {double($x) / $d}] [expr {double($y) / $d}] $input]
  incr delay_count
  [$inst findITerm A] disconnect
  [$inst findITerm A] connect [out_net $buffer]
  return $buffer
}

# ----------------------------------------------------------------------
# Macro clock pins off the tree
# ----------------------------------------------------------------------

set tile_pins {}
set sram_pins {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  set master [[$inst getMaster] getName]
  if {$master eq "ptc_tile"} {
    set iterm [$inst findITerm clk]
    lappend tile_pins $iterm
    set clock_root [$iterm getNet]
    $iterm disconnect
  } elseif {$master eq "fakeram7_64x256"} {
    set iterm [$inst findITerm clk]
    lappend sram_pins $iterm
    $iterm disconnect
  }
}
if {[llength $tile_pins] != 8 || [llength $sram_pins] != 4} {
  error "expected eight tile and four SRAM clock pins, found [llength $tile_pins] and [llength $sram_pins]"
}
set port_net [[$block findBTerm clk] getNet]
if {$clock_root ne $port_net} {
  error "the tiles' clock net [$clock_root getName] is not the clk port's net"
}

# ----------------------------------------------------------------------
# Gate groups by placed location
# ----------------------------------------------------------------------

# Registers of one gate are split in halves across the wider side of
# their box until a group fits the size and span below. The clones take
# the gate's own clock, enable and test enable, so every register keeps
# the same gating function.
set group_size $::env(GATE_GROUP_SIZE)
set group_span [um_to_dbu $::env(GATE_GROUP_SPAN_UM)]

proc split_by_location {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs [list $iterm $x]
    lappend ys [list $iterm $y]
  }
  set width  [expr {[lindex [lsort -integer -index 1 $xs] end 1] - [lindex [lsort -integer -index 1 $xs] 0 1]}]
  set height [expr {[lindex [lsort -integer -index 1 $ys] end 1] - [lindex [lsort -integer -index 1 $ys] 0 1]}]
  if {[llength $iterms] <= $::group_size && max($width, $height) <= $::group_span} {
    return [list $iterms]
  }
  set order [lsort -integer -index 1 [expr {$width >= $height ? $xs : $ys}]]
  set half  [expr {[llength $order] / 2}]
  set first  {}
  set second {}
  foreach entry [lrange $order 0 [expr {$half - 1}]] { lappend first  [lindex $entry 0] }
  foreach entry [lrange $order $half end]            { lappend second [lindex $entry 0] }
  return [concat [split_by_location $first] [split_by_location $second]]
}

proc centroid {iterms} {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}

set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set clone_count 0
foreach gate [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates] {
  set gated [[$gate findITerm GCLK] getNet]
  if {$gated eq "NULL"} continue
  set registers {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal] && [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
      lappend registers $iterm
    }
  }
  if {[llength $registers] == 0} continue
  set groups [split_by_location $registers]
  if {[llength $groups] == 1} continue

  lassign [centroid [lindex $groups 0]] x y
  $gate setLocation $x $y
  set index 0
  foreach group [lrange $groups 1 end] {
    incr index
    set name "[$gate getName]_group_$index"
    set clone [odb::dbInst_create $block [$gate getMaster] $name]
    foreach pin {CLK ENA SE} {
      [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block "[$gated getName]_group_$index"]
    $net setSigType CLOCK
    [$clone findITerm GCLK] connect $net
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $net
    }
    lassign [centroid $group] x y
    $clone setLocation $x $y
    $clone setPlacementStatus PLACED
    global_connect_inst $clone
    incr clone_count
  }
  puts [format "Clock gate %s: %d registers in %d groups" [$gate getName] [llength $registers] [llength $groups]]
}
puts "Clock gate clones: $clone_count"
detailed_placement

# ----------------------------------------------------------------------
# Spine buffer
# ----------------------------------------------------------------------

# Placement repair buffers the ideal clock net like any long net. Those
# buffers would stand between the pin and the tree, so they go first.
set removed 0
while 1 {
  set buffers {}
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
      lappend buffers [$iterm getInst]
    }
  }
  if {![llength $buffers]} break
  foreach buffer $buffers {
    set driven [out_net $buffer]
    foreach iterm [$driven getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $port_net
      }
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $driven
    incr removed
  }
}
puts "Repair buffers taken off the clk net: $removed"

set trunk_cell $::env(TREE_TRUNK_BUFFER)
set leaf_cell  $::env(TREE_LEAF_BUFFER)

set tile_boxes {}
foreach iterm $tile_pins {
  set box [[$iterm getInst] getBBox]
  lappend tile_boxes [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
                           [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}
set spine_y1 [lindex [lindex $tile_boxes 0] 3]
set spine_y2 [lindex [lindex $tile_boxes 4] 1]
set spine_mid [expr {($spine_y1 + $spine_y2) / 2.0}]

set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set port_x [expr {double([$port_box xMin] + [$port_box xMax]) / 2 / $dbu}]

# No cell may stand in the channel, so the port's wire runs up it to
# the first buffer in the spine. The register tree, the tiles' branch
# and the SRAM branch all start from that buffer, so paths between them
# share it and get its pessimism back.
set trunk_spine [place_buffer clk_trunk_spine $trunk_cell $port_x $spine_mid $port_net]
set spine_net [out_net $trunk_spine]
foreach iterm [$port_net getITerms] {
  if {[$iterm isInputSignal] && [$iterm getInst] ne $trunk_spine} {
    $iterm disconnect
    $iterm connect $spine_net
  }
}
estimate_parasitics -placement

# ----------------------------------------------------------------------
# Register tree
# ----------------------------------------------------------------------

clock_tree_synthesis \
  -root_buf $::env(CTS_ROOT_BUFFER) \
  -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -macro_clustering_size $::env(CTS_GATE_CLUSTER_SIZE) \
  -macro_clustering_max_diameter $::env(CTS_GATE_CLUSTER_DIAMETER) \
  -repair_clock_nets

# A sink hung on a cluster far from it goes to the nearest leaf of its
# own tree (clock_reach.tcl).
source [file dirname [info script]]/clock_reach.tcl
hang_far_sinks $::env(CTS_SINK_REACH_UM)
report_far_sinks [far_clock_sinks $::env(CTS_SINK_REACH_UM)] "After the reach repair"

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5

# ----------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------

source [file dirname [info script]]/clock_arrivals.tcl

# Register branches that the builder left late, moved up the tree
# (clock_reach.tcl)
move_late_branches $::env(TREE_LATE_BRANCH_PS) $::env(TREE_BALANCE_PS) $spine_net

# ----------------------------------------------------------------------
# Trunk
# ----------------------------------------------------------------------

# The builder leaves two roots on the spine buffer's net, one for the
# registers and one for the clock gates. One head buffer takes both, so
# that the balance below can delay them together.
set register_roots {}
foreach iterm [$spine_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend register_roots $iterm
  }
}
if {[llength $register_roots] < 1 || [llength $register_roots] > 2} {
  error "expected one or two register tree roots on the spine buffer's net, found [llength $register_roots]"
}
set register_root [place_buffer clk_trunk_registers $trunk_cell [expr {$port_x + 4.32}] $spine_mid $spine_net]
foreach iterm $register_roots {
  $iterm disconnect
  $iterm connect [out_net $register_root]
}
set tile_head [place_buffer clk_trunk_tiles $trunk_cell [expr {$port_x - 4.32}] $spine_mid $spine_net]

# Junctions midway between the clock pins of columns 0 and 1 (west) and
# 2 and 3 (east).
set pin_x {}
foreach iterm $tile_pins {
  lappend pin_x [lindex [pin_xy $iterm] 0]
}
set west_x [expr {([lindex $pin_x 0] + [lindex $pin_x 1]) / 2.0}]
set east_x [expr {([lindex $pin_x 2] + [lindex $pin_x 3]) / 2.0}]
set junction(west) [place_buffer clk_trunk_west $trunk_cell $west_x $spine_mid [out_net $tile_head]]
set junction(east) [place_buffer clk_trunk_east $trunk_cell $east_x $spine_mid [out_net $tile_head]]

# A leaf buffer in the spine beside each tile's clock pin.
set tile_leaves {}
foreach iterm $tile_pins {
  set name [[$iterm getInst] getName]
  regexp {u_tile_([0-9]+)} $name -> t
  set side [expr {($t % 4) < 2 ? "west" : "east"}]
  lassign [pin_xy $iterm] x y
  set y [expr {$t < 4 ? $y + 1.08 : $y - 2.16}]
  set leaf [place_buffer clk_tile_leaf_$t $leaf_cell $x $y [out_net $junction($side)]]
  $iterm connect [out_net $leaf]
  lappend tile_leaves $leaf
}

# ----------------------------------------------------------------------
# SRAM branch
# ----------------------------------------------------------------------

# Beside the SRAM column at the spine's height, then a leaf buffer at
# each SRAM clock pin on the column's east face.
set sram_x 0.0
foreach iterm $sram_pins {
  set sram_x [expr {max($sram_x, [lindex [pin_xy $iterm] 0])}]
}
# The branch leaves the spine buffer itself, so that the tiles' balance
# below does not move the SRAM lead.
set sram_feed [place_buffer clk_sram_feed $trunk_cell $west_x [expr {$spine_mid + 1.08}] $spine_net]
set sram_head [place_buffer clk_sram_head $trunk_cell [expr {$sram_x + 4.32}] $spine_mid \
  [out_net $sram_feed]]
set s 0
foreach iterm $sram_pins {
  lassign [pin_xy $iterm] x y
  set leaf [place_buffer clk_sram_leaf_$s $leaf_cell [expr {$x + 1.08}] $y [out_net $sram_head]]
  $iterm connect [out_net $leaf]
  incr s
}

# Trunk nets at twice the spacing from M4 up, so that their delay is
# less sensitive to neighbours, at the layers' own width. Twice the width
# left Rect Only markers where the trunk's vias land, on M4 and M5 in
# run P9 and on M6 once the width was kept to M6 and M7 (run P11).
create_ndr -name clock_trunk -spacing {M4:M7 *2}
set ndr [$block findNonDefaultRule clock_trunk]
foreach inst [list $trunk_spine $register_root $tile_head $junction(west) $junction(east) $sram_feed $sram_head] {
  [[$inst findITerm A] getNet] setNonDefaultRule $ndr
  [out_net $inst] setNonDefaultRule $ndr
}

detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------
# Balance
# ----------------------------------------------------------------------

# The tiles' registers, at the clock pin plus the view's insertion
# delay, are brought to the top's register mean at SS: a late trunk
# delays the register tree at its root, an early one is delayed ahead of
# its spine buffer.
set insertion_ss [tile_insertion_ps slow]
set insertion_ff [tile_insertion_ps fast]

proc tile_error_ps {} {
  set tiles [expr {[mean_arrival_ps $::tile_pins slow] + $::insertion_ss}]
  return [expr {$tiles - [mean_clock_arrival clk slow]}]
}

set tolerance $::env(TREE_BALANCE_PS)
set error_ps [tile_error_ps]
puts [format "Tiles against registers before balance: %+.1f ps (registers %.1f ps, tile insertion %.1f ps)" \
  $error_ps [mean_clock_arrival clk slow] $insertion_ss]
set steps 0
while {abs($error_ps) > $tolerance && $steps < $::env(TREE_BALANCE_MAX_BUFFERS)} {
  # As many buffers as the error asks for, then measured again
  set count [expr {max(1, round(abs($error_ps) / $::env(TREE_DELAY_STEP_PS)))}]
  for {set k 0} {$k < $count} {incr k} {
    if {$error_ps > 0} {
      set register_root [delay_ahead $register_root]
    } else {
      set tile_head [delay_ahead $tile_head]
    }
  }
  estimate_parasitics -placement
  set error_ps [tile_error_ps]
  incr steps $count
}
if {abs($error_ps) > $tolerance} {
  error [format "tiles and registers differ by %+.1f ps after %d delay buffers" $error_ps $steps]
}

# The SRAM lead at SS, from delay buffers ahead of the branch's head.
set lead_ss $::env(SRAM_CLOCK_LEAD_PS)
proc sram_lead_ps {corner} {
  return [expr {[mean_clock_arrival clk $corner] - [mean_arrival_ps $::sram_pins $corner]}]
}
set steps 0
while {[sram_lead_ps slow] > $lead_ss + $tolerance && $steps < $::env(TREE_BALANCE_MAX_BUFFERS)} {
  set count [expr {max(1, round(([sram_lead_ps slow] - $lead_ss) / $::env(TREE_DELAY_STEP_PS)))}]
  for {set k 0} {$k < $count} {incr k} {
    set sram_head [delay_ahead $sram_head]
  }
  estimate_parasitics -placement
  incr steps $count
}

# Delay buffers stand on their driver's spot until here, and are
# legalized once.
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------
# Record and bounds
# ----------------------------------------------------------------------

foreach corner {slow fast} {
  set registers [mean_clock_arrival clk $corner]
  set insertion [expr {$corner eq "slow" ? $insertion_ss : $insertion_ff}]
  puts [format "Clock %s: registers %.1f ps, tile pins %.1f ps, tile registers %.1f ps (%+.1f), SRAM lead %.1f ps" \
    $corner $registers [mean_arrival_ps $tile_pins $corner] \
    [expr {[mean_arrival_ps $tile_pins $corner] + $insertion}] \
    [expr {[mean_arrival_ps $tile_pins $corner] + $insertion - $registers}] [sram_lead_ps $corner]]
  foreach iterm [concat $tile_pins $sram_pins] {
    puts [format "  %-36s %7.1f ps" [[$iterm getInst] getName] [arrival_ps $iterm $corner]]
  }
}
puts "Trunk delay buffers: $delay_count"

# Floorplan section 8.2: at least 58 ps of lead (50 ps of SRAM hold and
# 8 ps of uncertainty) at FF as at SS, and no more than the write data
# budget allows at SS.
set lead_ff [sram_lead_ps fast]
set lead_ss_built [sram_lead_ps slow]
if {$lead_ff < $::env(SRAM_CLOCK_LEAD_MIN_PS) || $lead_ss_built < $::env(SRAM_CLOCK_LEAD_MIN_PS)} {
  error [format "SRAM lead %.1f ps at SS and %.1f ps at FF, below %s ps" \
    $lead_ss_built $lead_ff $::env(SRAM_CLOCK_LEAD_MIN_PS)]
}
if {$lead_ss_built > $::env(SRAM_CLOCK_LEAD_MAX_PS)} {
  error [format "SRAM lead %.1f ps at SS, above %s ps" $lead_ss_built $::env(SRAM_CLOCK_LEAD_MAX_PS)]
}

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
  estimate_parasitics -placement
  set aclk_mean [mean_clock_arrival aclk slow]
  set shortfall [expr {$clk_mean - $aclk_mean}]
  incr count
}
detailed_placement
estimate_parasitics -placement
puts [format "aclk balance buffers %d, mean arrival: clk %.1f ps, aclk %.1f ps" \
  $count $clk_mean [mean_clock_arrival aclk slow]]
