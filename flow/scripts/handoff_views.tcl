# ======================================================================
# handoff_views.tcl : hand-off timing model, SPEF and LEF, one corner
# ======================================================================

# Run once for each corner, with that corner's Liberty alone loaded.
# With both loaded, the fast model takes the slow clock-to-output.

set corner $::env(HANDOFF_CORNER)
set folder $::env(HANDOFF_FOLDER)
set design $::env(DESIGN_NAME)
file mkdir $folder

source $::env(PLATFORM_TCL)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(HANDOFF_DATABASE)

# ----------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------

# The platform's rules hold one process corner, so the SPEF of every
# corner carries the same RC, as in sign-off. Cut resistances come from
# the database, where the flow set them.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)

set spef $folder/${design}_$corner.spef
write_spef $spef
read_spef $spef

# ----------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------

# Functional mode as the flow reads it, so scan_en stays free and keeps
# its hold check in the model. The data inputs keep their driving cell,
# as in the views that the top is built and signed off with, and the
# clock ports lose it, because write_timing_model would count it into
# every arc (25 ps).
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
# Output loads are kept out of the model as well, and its delay arcs
# are written nominal, the fast model's at the minimum arrival
# (flow/scripts/view_arcs.tcl), so that the chip derates them once.
source [file dirname [info script]]/view_arcs.tcl
view_drop_output_loads
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
view_write $design $corner $folder/${design}_$corner.lib

# The top's abstract follows its shapes (no options), so that the
# keep-out stays free of obstructions.
if {$corner eq "slow"} {
  set abstract_args {}
  if {[info exists ::env(HANDOFF_ABSTRACT_ARGS)]} {
    set abstract_args $::env(HANDOFF_ABSTRACT_ARGS)
  }
  # The keep-out's routing obstructions keep the block's own router out.
  # They are left out of the abstract, so that the chip can place the
  # monitor and the sensor there. This session is never saved.
  if {[info exists ::env(HANDOFF_FREE_KEEPOUT)] && $::env(HANDOFF_FREE_KEEPOUT)} {
    # The route stage adds narrow hard blockages (the SRAM pin halo), so
    # the keep-out is the largest hard blockage, and it must be the only
    # one wider than the halo in both directions.
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set keepout {}
    foreach blockage [$block getBlockages] {
      if {[$blockage isSoft]} continue
      set shape [$blockage getBBox]
      if {[$shape getDX] > 20 * $dbu && [$shape getDY] > 20 * $dbu} {
        lappend keepout $shape
      }
    }
    if {[llength $keepout] != 1} {
      error "expected one hard blockage wider than 20 um for the keep-out, found [llength $keepout]"
    }
    set box [lindex $keepout 0]
    set removed 0
    foreach obstruction [$block getObstructions] {
      set shape [$obstruction getBBox]
      if {[$shape xMin] == [$box xMin] && [$shape yMin] == [$box yMin] &&
          [$shape xMax] == [$box xMax] && [$shape yMax] == [$box yMax]} {
        odb::dbObstruction_destroy $obstruction
        incr removed
      }
    }
    puts "Keep-out obstructions left out of the abstract: $removed"
  }
  write_abstract_lef {*}$abstract_args $folder/$design.lef
}

