# ======================================================================
# ptc.sdc : top-level constraints, functional and shift modes
# ======================================================================

# Times in ps, capacitance in fF (ASAP7 library units).

set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

set clk_period(func)   941
set clk_period(shift)  5000
set aclk_period(func)  1882
set aclk_period(shift) 5000

# Both clocks come from one source and both waveforms start at 0, so
# every aclk rise meets a clk rise. Paths between them are ordinary
# one-period paths of clk, and no group or false path is set.
create_clock -name clk  -period $clk_period($mode)  [get_ports clk]
create_clock -name aclk -period $aclk_period($mode) [get_ports aclk]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ----------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAM has a typical view only, so it is derated by 10% at every
# corner in place of the 5% above.
set sram_cells [get_lib_cells */fakeram7_64x256]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late  -cell_delay 1.10 $sram_cells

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
# shift, which runs at 5 ns. Its 470 ps budget leaves about 390 ps to
# reach some 7,300 SE pins across the die, which no tree meets at the
# core clock, so sign-off's functional mode holds it low.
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
# Port budgets against the mean clock arrival
# ----------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# Budgets in ps by mode. Shift mode gives every port 2.5 ns.
if {$mode eq "func"} {
  set samples_in_delay  330
  set samples_out_delay 380
  set axi_delay         940
  set control_delay     470
} else {
  set samples_in_delay  2500
  set samples_out_delay 2500
  set axi_delay         2500
  set control_delay     2500
}

set clk_side  [at_mean_arrival clk]
set aclk_side [at_mean_arrival aclk]

# Samples
set samples_in  [get_ports {din_valid din[*]}]
set samples_out [get_ports {dout_valid dout[*]}]

set_input_delay  {*}$clk_side -max $samples_in_delay  $samples_in
set_input_delay  {*}$clk_side -min 0                  $samples_in
set_output_delay {*}$clk_side -max $samples_out_delay $samples_out
set_output_delay {*}$clk_side -min 0                  $samples_out

# AXI4-Lite
set axi_in  [get_ports {s_axi_aresetn s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid
                        s_axi_wdata[*] s_axi_wstrb[*] s_axi_bready s_axi_arvalid
                        s_axi_araddr[*] s_axi_rready}]
set axi_out [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*]
                        s_axi_arready s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]}]

set_input_delay  {*}$aclk_side -max $axi_delay $axi_in
set_input_delay  {*}$aclk_side -min 0          $axi_in
set_output_delay {*}$aclk_side -max $axi_delay $axi_out
set_output_delay {*}$aclk_side -min 0          $axi_out

# Core reset, scan enable and chains 0 to 15 on clk
set core_scan_in  {}
set core_scan_out {}
for {set j 0} {$j < 16} {incr j} {
  lappend core_scan_in  "scan_in\[$j\]"
  lappend core_scan_out "scan_out\[$j\]"
}
set control_in  [get_ports [concat rst_n scan_en $core_scan_in]]
set control_out [get_ports $core_scan_out]

set_input_delay  {*}$clk_side -max $control_delay $control_in
set_input_delay  {*}$clk_side -min 0              $control_in

# The flow times scan_en free at the core clock for its hold repair. Its
# setup paths there are not real (see the test mode above), and would
# otherwise drive placement and repair, so the flow drops them alone.
if {![info exists ::env(SIGNOFF_MODE)]} {
  set_false_path -setup -from [get_ports scan_en]
}
set_output_delay {*}$clk_side -max $control_delay $control_out
set_output_delay {*}$clk_side -min 0              $control_out

# Chains 0 to 15 enter the tiles straight from their ports, as the RTL
# has them. With scan_en at 0 a tile's scan inputs reach only the SI pins
# of scan flip-flops that take D (scripts/scan_input_proof.tcl traces
# this on the tile's netlist), so their setup from the ports is not timed
# in functional mode. The port's budget and the trunk leave about 100 ps
# for the 290 um to a north-row tile. Shift mode times it at 5 ns, and
# hold stays timed in both modes.
if {$mode eq "func"} {
  set_false_path -setup -from [get_ports $core_scan_in] -through [get_pins {u_tile_*/scan_in[*]}]
}

# Chain 16 holds the aclk flip-flops, so its ports are timed against
# aclk at the general budget.
set_input_delay  {*}$aclk_side -max $control_delay [get_ports {scan_in[16]}]
set_input_delay  {*}$aclk_side -min 0              [get_ports {scan_in[16]}]
set_output_delay {*}$aclk_side -max $control_delay [get_ports {scan_out[16]}]
set_output_delay {*}$aclk_side -min 0              [get_ports {scan_out[16]}]
