# ======================================================================
# detail_place.tcl : legal placement
# ======================================================================

source [file dirname [info script]]/load.tcl
load_stage 3_4_resize.odb

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1

save_stage
