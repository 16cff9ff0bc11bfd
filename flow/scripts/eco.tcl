# ======================================================================
# eco.tcl : timing ECO on the routed database
# ======================================================================

source [file dirname [info script]]/load.tcl
load_stage 5_2_route.odb 1

set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

proc extract {name} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/$name.spef
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

proc slack_summary {} {
  set summary {}
  foreach corner $::env(CORNERS) {
    lappend summary $corner \
      [get_property [lindex [find_timing_paths -sort_by_slack -path_delay max -corner $corner] 0] slack] \
      [get_property [lindex [find_timing_paths -sort_by_slack -path_delay min -corner $corner] 0] slack]
  }
  return $summary
}

extract 5_3_eco_before
set before [slack_summary]
puts "Before the ECO (corner, setup, hold): $before"

set needed 0
foreach {corner setup hold} $before {
  if {$setup < 0 || $hold < 0} {
    set needed 1
  }
}

# ----------------------------------------------------------------------
# Repair on extracted parasitics
# ----------------------------------------------------------------------

# The touched nets are those of every new, resized or moved instance.
# Their wires are destroyed so that the detailed router routes them
# again inside the incremental global route's guides.
if {$needed} {
  set block [ord::get_db_block]
  set known {}
  foreach inst [$block getInsts] {
    dict set known [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }

  # Rebuffering on a routed database stops with RSZ-0074 (no tree from
  # the global routes), so setup is repaired by sizing and Vt alone.
  global_route -start_incremental
  repair_timing -setup -skip_buffering -skip_last_gasp -skip_gate_cloning \
    -setup_margin $::env(SETUP_MARGIN_PS)
  foreach {corner setup hold} [slack_summary] {
    if {$hold < 0} {
      repair_timing -hold -hold_margin 0 -max_buffer_percent 5
      break
    }
  }
  detailed_placement

  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation]]
    if {![dict exists $known $name] || [dict get $known $name] ne $now} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set touched [$net getName] $net
        }
      }
    }
  }
  puts "ECO: [dict size $touched] nets touched"
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental

  detailed_route \
    -output_drc $::env(REPORTS_DIR)/5_3_eco_drc.rpt \
    -or_seed 42 \
    -verbose 1
  check_antennas -report_file $::env(REPORTS_DIR)/5_3_antennas.log

  extract 5_3_eco_after
  puts "After the ECO (corner, setup, hold): [slack_summary]"
} else {
  puts "ECO: no repair needed"
}

save_stage
