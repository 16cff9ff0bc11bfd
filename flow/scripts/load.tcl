# ======================================================================
# load.tcl : stage start and end, shared by every stage
# ======================================================================

# After the clock tree, the port budgets in the SDC count from the
# propagated mean arrival, so the SDC is read with clock_tree_built set.
proc load_stage {input {clock_tree_built 0}} {
  source $::env(PLATFORM_TCL)

  define_corners {*}$::env(CORNERS)
  foreach corner $::env(CORNERS) {
    set key "[string toupper $corner]_LIB_FILES"
    foreach lib $::env($key) {
      read_liberty -corner $corner $lib
    }
  }

  read_db $::env(RESULTS_DIR)/$input
  set ::clock_tree_built $clock_tree_built
  read_sdc $::env(SDC_FILE)
  if {$clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_thread_count $::env(NUM_CORES)
}

proc save_stage {} {
  write_db $::env(RESULTS_DIR)/$::env(STAGE_OUTPUT).odb
}

# Worst setup and hold slack in ps at each corner.
proc report_corner_slack {} {
  foreach corner $::env(CORNERS) {
    foreach {check delay} {setup max hold min} {
      set path [lindex [find_timing_paths -path_delay $delay -corner $corner -sort_by_slack] 0]
      if {$path eq {}} {
        puts [format "%-6s %-5s no path" $corner $check]
        continue
      }
      puts [format "%-6s %-5s %8.1f ps  %s" $corner $check [get_property $path slack] \
        [get_full_name [get_property $path endpoint]]]
    }
  }
}
