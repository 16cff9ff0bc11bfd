# ======================================================================
# global_route.tcl : global route, repair on its parasitics, antennas
# ======================================================================

source [file dirname [info script]]/load.tcl
load_stage 4_1_cts.odb 1

set_dont_use $::env(DONT_USE_CELLS)
set_wire_rc -clock -layer M5
foreach {layers adjustment} $::env(ROUTING_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layers $adjustment
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

if {[info exists ::env(LEVEL_ROUTE_PREPARE_TCL)]} {
  source $::env(LEVEL_ROUTE_PREPARE_TCL)
}

# Resistance-aware layer assignment puts the nets of the worst paths on
# the upper, less resistive layers (GRT_RESISTANCE_AWARE).
set route_options {}
if {[info exists ::env(GRT_RESISTANCE_AWARE)] && $::env(GRT_RESISTANCE_AWARE)} {
  lappend route_options -resistance_aware
}

set congestion $::env(REPORTS_DIR)/5_1_congestion.rpt
pin_access
global_route -congestion_report_file $congestion -verbose {*}$route_options

# ----------------------------------------------------------------------
# Repair on global-route parasitics
# ----------------------------------------------------------------------

estimate_parasitics -global_routing
if {[info exists ::env(LEVEL_ROUTE_BALANCE_TCL)]} {
  source $::env(LEVEL_ROUTE_BALANCE_TCL)
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Long parallel runs pick up coupling that the global route's estimate
# leaves out, so a level may also cap the length of a net
# (GRT_MAX_WIRE_UM).
set design_options {}
if {[info exists ::env(GRT_MAX_WIRE_UM)]} {
  lappend design_options -max_wire_length $::env(GRT_MAX_WIRE_UM)
}
repair_design -slew_margin $::env(REPAIR_SLEW_MARGIN_PCT) -cap_margin $::env(REPAIR_SLEW_MARGIN_PCT) \
  {*}$design_options

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $congestion

estimate_parasitics -global_routing
if {$::env(GRT_SETUP_REPAIR)} {
  repair_timing -setup -skip_last_gasp -skip_gate_cloning \
    -setup_margin $::env(SETUP_MARGIN_PS)
}
# Hold moves between these parasitics and the extracted ones, so a
# level may repair it here with a margin of its own (GRT_HOLD_MARGIN_PS).
set hold_margin $::env(HOLD_MARGIN_PS)
if {[info exists ::env(GRT_HOLD_MARGIN_PS)]} {
  set hold_margin $::env(GRT_HOLD_MARGIN_PS)
}
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 20

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $congestion

# ----------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------

# ASAP7 has no antenna diode, so the repair can only add jumpers.
check_antennas -report_file $::env(REPORTS_DIR)/5_1_antennas.log
repair_antennas -jumper_only -iterations 5 -ratio_margin 30
check_antennas -report_file $::env(REPORTS_DIR)/5_1_antennas.log
check_placement -verbose

save_stage

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

estimate_parasitics -global_routing
report_corner_slack
report_tns -digits 1

write_guides $::env(RESULTS_DIR)/route.guide
