# ======================================================================
# resize.tcl : port buffers, tie cells and electrical repair
# ======================================================================

source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/fanout.tcl
load_stage 3_3_stitch.odb

set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set tie_low  [lindex [get_lib_pins */[join $::env(TIELO_CELL_AND_PORT) /]] 0]
set tie_high [lindex [get_lib_pins */[join $::env(TIEHI_CELL_AND_PORT) /]] 0]
repair_tie_fanout $tie_low
repair_tie_fanout $tie_high

buffer_ports

# ----------------------------------------------------------------------
# Scan enable tree
# ----------------------------------------------------------------------

# scan_en is free in the functional constraints and reaches every SE pin
# within the cycle left after its port budget. The stock repair chains
# buffers through the loads, so the tree is built here by location.
set block [ord::get_db_block]
set port_net [[$block findBTerm $::env(SCAN_ENABLE_PORT)] getNet]
set port_buffer [[lindex [$port_net getITerms] 0] getInst]
set scan_enable_net [[$port_buffer findITerm Y] getNet]
set tree_buffers [build_buffer_tree $scan_enable_net $::env(TREE_GROUP_SIZE) \
  $::env(TREE_LEAF_BUFFER) $::env(TREE_TRUNK_BUFFER)]
puts "Scan enable tree: $tree_buffers buffers"

# ----------------------------------------------------------------------
# Electrical repair
# ----------------------------------------------------------------------

estimate_parasitics -placement
repair_design

# ----------------------------------------------------------------------
# Setup repair
# ----------------------------------------------------------------------

# The Booth digit selects of the broadcast operands fan out across the
# tile after synthesis, which left the first stage 132 ps short with an
# ideal clock. Repair at placement brings it back within a few ps. Gate
# cloning is left out because it adds loads to registers that were
# already cloned down to the fanout limit.
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp -skip_gate_cloning

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1

save_stage
