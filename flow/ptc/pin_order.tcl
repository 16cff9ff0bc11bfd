# ======================================================================
# pin_order.tcl : top pin order by edge and span
# ======================================================================

# Spans are in um along the edge and follow the outline. Bit 0 of a bus
# is at the south end of a west or east edge and at the west end of a
# north or south edge. The south groups stand at the foot of the block
# or channel that their signals climb.

set pin_layer {west M6 east M6 north M5 south M5}

proc channel_foot {column} {
  set x [expr {$::west_block + ($column + 1) * $::tile_width + $column * $::channel}]
  return [list south $x [expr {$x + $::channel}]]
}

set pin_order [dict create]

dict set pin_order west {
  din_valid din
}

dict set pin_order [list east 0 $north_row] {
  dout_valid dout
}

dict set pin_order [list north 0 $west_block] {
  s_axi_awvalid s_axi_awready s_axi_awaddr
  s_axi_wvalid s_axi_wready s_axi_wdata s_axi_wstrb
  s_axi_bvalid s_axi_bready s_axi_bresp
  s_axi_arvalid s_axi_arready s_axi_araddr
  s_axi_rvalid s_axi_rready s_axi_rdata s_axi_rresp
}

# Resets and the aclk chain under the west block
dict set pin_order [list south 0 $west_block] {
  rst_n s_axi_aresetn scan_in[16] scan_out[16]
}

# Chains of tile columns 0 and 1
dict set pin_order [channel_foot 0] {
  scan_in[0] scan_in[1] scan_in[2] scan_in[3]
  scan_in[8] scan_in[9] scan_in[10] scan_in[11]
  scan_out[0] scan_out[1] scan_out[2] scan_out[3]
  scan_out[8] scan_out[9] scan_out[10] scan_out[11]
}

# Clocks on the centre line of the tile field
dict set pin_order [channel_foot 1] {
  aclk clk scan_en
}

# Chains of tile columns 2 and 3
dict set pin_order [channel_foot 2] {
  scan_in[4] scan_in[5] scan_in[6] scan_in[7]
  scan_in[12] scan_in[13] scan_in[14] scan_in[15]
  scan_out[4] scan_out[5] scan_out[6] scan_out[7]
  scan_out[12] scan_out[13] scan_out[14] scan_out[15]
}
