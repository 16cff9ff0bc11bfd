# ======================================================================
# ptc_tile.sdc : tile constraints, functional and shift modes
# ======================================================================

# Times in ps, capacitance in fF (ASAP7 library units).

set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# ----------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------

set clock_period(func)  941
set clock_period(shift) 5000

create_clock -name clk -period $clock_period($mode) [get_ports clk]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ----------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# ----------------------------------------------------------------------
# Test mode
# ----------------------------------------------------------------------

# Shift mode holds scan_en high so that every flip-flop takes SI and
# every clock gate is open. The flow leaves scan_en free to get hold
# repair on the shift paths through the gated branches (OpenSTA passes
# no clock edge through an ICG whose SE is constant 1).
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
}

# scan_en is static in functional operation and changes only around
# shift, which runs at 5 ns. Its tree to some 3,500 SE pins does not fit
# the port budget at the core clock, so sign-off's functional mode holds
# it low, and the flow, which leaves it free, drops its setup paths.
if {$mode eq "func" && [info exists ::env(SIGNOFF_MODE)]} {
  set_case_analysis 0 [get_ports scan_en]
}

# ----------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------

# Timing views leave the driver out, because write_timing_model would
# count it into every arc of the block.
if {![info exists ::env(TIMING_VIEW)]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 4.0 [all_outputs]

# ----------------------------------------------------------------------
# Tile ports against the mean clock arrival
# ----------------------------------------------------------------------

source /opt/signoff/sdc.tcl

set tile_inputs  [all_inputs -no_clocks]
set tile_outputs [all_outputs]

set outside [at_mean_arrival clk]

set_input_delay  {*}$outside -max 600 $tile_inputs
set_input_delay  {*}$outside -min 0   $tile_inputs
if {![info exists ::env(SIGNOFF_MODE)]} {
  set_false_path -setup -from [get_ports scan_en]
}
set_output_delay {*}$outside -max 600 $tile_outputs
set_output_delay {*}$outside -min 0   $tile_outputs
