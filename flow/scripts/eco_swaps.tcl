# ======================================================================
# eco_swaps.tcl : Vt swaps for the routed database's setup
# ======================================================================

source [file dirname [info script]]/load_extracted.tcl
load_routed 5_2_route.odb

proc extract {name} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/$name.spef
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

extract 5_3_eco
read_constraints
puts "Before the ECO"
report_corner_slack

# ----------------------------------------------------------------------
# Setup by Vt swap
# ----------------------------------------------------------------------

# Resizing and buffering on the routed database need a new detailed
# route, which stopped on this block with a connectivity break. The
# kit's LVT and SLVT cells share their outline and pins, so a swap
# along the failing paths keeps every wire and needs only a new GDS.
#
# Paths within a margin of failing are swapped too. The ECO's later
# steps (clock repair, hold buffers, the new route) move setup by a few
# picoseconds, and run P12g, swapped at zero, signed off at +0.4 ps
# (runs/top_route.rst section 12.8).
set margin 5.0
if {[info exists ::env(ECO_SETUP_MARGIN_PS)] && $::env(ECO_SETUP_MARGIN_PS) ne ""} {
  set margin $::env(ECO_SETUP_MARGIN_PS)
}
puts "ECO: Vt swaps on paths below $margin ps at the slow corner"
set db [ord::get_db]
set block [ord::get_db_block]
set swapped_total 0
set swaps {}
for {set round 1} {$round <= $::env(ECO_ROUNDS)} {incr round} {
  set paths [find_timing_paths -path_delay max -slack_max $margin \
    -group_path_count $::env(ECO_PATHS) -sort_by_slack -corner slow]
  if {![llength $paths]} {
    break
  }
  set swapped 0
  foreach path $paths {
    foreach point [get_property $path points] {
      # The timer's instance, not its name: the database keeps the
      # escapes of bracketed names, which the timer's names lack.
      set pin [get_property $point pin]
      if {![regexp {/} [get_full_name $pin]]} continue
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {$inst eq "NULL" || $inst eq ""} continue
      set master [[$inst getMaster] getName]
      if {![regsub {_L$} $master {_SL} twin_name]} continue
      set twin [$db findMaster $twin_name]
      if {$twin eq "NULL"} continue
      $inst swapMaster $twin
      lappend swaps [$inst getName] $twin_name
      incr swapped
    }
  }
  puts "ECO round $round: [llength $paths] paths below the margin, $swapped cells to SLVT"
  incr swapped_total $swapped
  if {!$swapped} {
    break
  }
}
puts "ECO: $swapped_total cells swapped to SLVT"

puts "After the ECO"
report_corner_slack
report_tns -digits 1
report_check_types -max_slew -max_capacitance -violators

# Extraction drops the router's patches from the database, so this
# session saves only the list, and eco.tcl applies it to the routed
# database as it was written.
set channel [open $::env(RESULTS_DIR)/5_3_eco_swaps.txt w]
foreach {name master} $swaps {
  puts $channel [list $name $master]
}
close $channel
