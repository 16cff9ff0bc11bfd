# ======================================================================
# views.tcl : abstract and timing view of a level, one corner
# ======================================================================

# Run once for each corner, so that the fast view gets the fast
# clock-to-output. The delay arcs are written nominal and the SDC's
# output loads kept out (flow/scripts/view_arcs.tcl).

set corner $::env(VIEW_CORNER)
set views  $::env(VIEW_FOLDER)
file mkdir $views

source $::env(PLATFORM_TCL)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/$::env(VIEW_SOURCE)

# write_timing_model counts the clock port's driving cell into every
# arc, about 25 ps, which would flatter hold one level up. The driving
# cell is therefore kept off the clock ports here.
rename set_driving_cell set_driving_cell_on_all
proc set_driving_cell {args} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set data_ports {}
  foreach port [lindex $args end] {
    if {[get_full_name $port] ni $clock_ports} {
      lappend data_ports $port
    }
  }
  set_driving_cell_on_all {*}[lrange $args 0 end-1] $data_ports
}
source [file dirname [info script]]/view_arcs.tcl
view_drop_output_loads

# From the clock tree on, the views carry the tile's own insertion
# delay, and from routing on its extracted parasitics. The parasitics
# are read ahead of the constraints, as sign-off reads them, because the
# port budgets' reference arrival is taken when the constraints are read.
# Read the other way round, the tile's clock-to-output came out 11.6 ps
# shorter at SS.
set source_stage [file rootname $::env(VIEW_SOURCE)]
set ::clock_tree_built [expr {$source_stage ni {3_5_detail_place}}]
source $::env(PLATFORM_DIR)/setRC.tcl
set spef $::env(RESULTS_DIR)/$source_stage.spef
if {[file exists $spef]} {
  read_spef $spef
}
read_sdc $::env(SDC_FILE)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
if {![file exists $spef]} {
  estimate_parasitics -placement
}

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

set design $::env(DESIGN_NAME)
view_write $design $corner $views/${design}_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
