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
# Registers left on trunk nets
# ----------------------------------------------------------------------

# The builder hangs a few stray registers on a trunk net beside its
# buffers, far from the driver, and their clock slew then breaks the
# limit. Each gets a leaf buffer of its own at its clock pin.
set stray_count 0
foreach net [get_nets -quiet clknet_*] {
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

save_stage

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

estimate_parasitics -placement
report_clock_skew -digits 1
report_clock_min_period
report_corner_slack
report_tns -digits 1

