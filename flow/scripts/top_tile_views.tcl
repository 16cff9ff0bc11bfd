# ======================================================================
# top_tile_views.tcl : tile abstract and timing view, one corner
# ======================================================================

# Run in the tile's flow environment, once for each corner, so that the
# fast view gets the fast clock-to-output.

set corner $::env(VIEW_CORNER)
set views  $::env(TILE_VIEWS)
file mkdir $views

source $::env(PLATFORM_TCL)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/$::env(VIEW_SOURCE)

# write_timing_model counts the clock port's driving cell into every
# arc, about 25 ps, which would flatter hold at the top. The tile's own
# driving cell is therefore kept off its clock ports here.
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

read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

write_timing_model -library_name ptc_tile_$corner -cell_name ptc_tile \
  $views/ptc_tile_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/ptc_tile.lef
}

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
