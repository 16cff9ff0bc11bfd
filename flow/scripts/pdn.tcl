# ======================================================================
# pdn.tcl : power grid from the level's grid definition
# ======================================================================

source [file dirname [info script]]/load.tcl
load_stage 2_2_scan.odb

source $::env(PDN_TCL)
pdngen

check_power_grid -net VDD
check_power_grid -net VSS

save_stage
