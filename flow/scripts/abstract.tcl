# ======================================================================
# abstract.tcl : block abstract and timing view of one corner
# ======================================================================

# One corner is loaded per session. With several loaded, the fast view
# takes the slow clock-to-output and hides hold misses at the top.

source [file dirname [info script]]/load.tcl
load_stage $::env(ABSTRACT_SOURCE).odb
estimate_parasitics -placement

set corner $::env(CORNERS)
set name   $::env(DESIGN_NAME)

# The model must not carry the clock's source latency.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${name}_$corner $::env(RESULTS_DIR)/${name}_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$name.lef
}
