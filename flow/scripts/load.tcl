# ======================================================================
# load.tcl : stage start and end, shared by every stage
# ======================================================================

proc load_stage {input} {
  source $::env(PLATFORM_TCL)

  define_corners {*}$::env(CORNERS)
  foreach corner $::env(CORNERS) {
    set key "[string toupper $corner]_LIB_FILES"
    foreach lib $::env($key) {
      read_liberty -corner $corner $lib
    }
  }

  read_db $::env(RESULTS_DIR)/$input
  read_sdc $::env(SDC_FILE)
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_thread_count $::env(NUM_CORES)
}

proc save_stage {} {
  write_db $::env(RESULTS_DIR)/$::env(STAGE_OUTPUT).odb
}
