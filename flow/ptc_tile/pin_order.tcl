# ======================================================================
# pin_order.tcl : tile pin order along the spine edge
# ======================================================================

# Every signal pin is on the north edge, which faces the spine in both
# tile rows (the north row is mirrored MX at the top). Groups run west
# to east in data-flow order: the window and configuration arrive from
# the west block, the broadcast arrives from the east block, and the
# outputs leave for the east block.

set pin_layer {north M5}

set pin_order {
  north {
    win_valid win_data
    cfg_we cfg_apply cfg_addr cfg_data tile_id
    rst_n scan_en scan_in
    clk
    scan_out
    coef phasor
    out_valid out_data
    grad_valid grad
  }
}
