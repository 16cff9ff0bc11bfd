# ======================================================================
# ptc.toml : sign-off configuration of the top level
# ======================================================================
include = "signoff/ptc.limits.toml"
design  = "designs/ptc.json"

# Eight tiles and 46,000 top cells make every tool run long.
patience = 4

# aclk rises with every second rise of clk from the same source
# (floorplan document, section 8.3).
related_clocks = [["aclk", "clk"]]

# ----------------------------------------------------------------------
# Implementation files
# ----------------------------------------------------------------------

[files]
synth = "build/flow/ptc/results/asap7/ptc/base/1_2_yosys.v"
odb   = "build/flow/ptc/results/asap7/ptc/base/6_final.odb"
gds   = "build/flow/ptc/results/asap7/ptc/base/6_final.gds"

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/ptc.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ptc.sdc"]

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

[[macro]]
name  = "fakeram7_64x256"
model = ["tb/fakeram7_64x256.sv"]

# The hardened tile. Its views are written from the placed tile, one
# session a corner, without the clock port's driving cell.
[[macro]]
name = "ptc_tile"
lef  = "build/flow/ptc/views/ptc_tile.lef"
gds  = "build/flow/ptc_tile/results/asap7/ptc_tile/base/6_final.gds"
lib  = { slow = "build/flow/ptc/views/ptc_tile_slow.lib", typical = "build/flow/ptc/views/ptc_tile_typical.lib", fast = "build/flow/ptc/views/ptc_tile_fast.lib" }

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flip-flops are swapped to SDFH and stitched by placed location after synthesis"

# Synthesis removes these carry-save register bits, and the proof then
# leaves the registers that they feed (u_lms.rotated_re and rotated_im
# bit 37, u_tracker.product[0] bit 20) unmatched (run P11). The random
# runs judge those.
[[retimed]]
registers = ["u_lms.rotate_k2[0][37]", "u_lms.rotate_k3[0][37]",
             "u_tracker.partial[0][19]", "u_tracker.partial[4][19]",
             "u_tracker.partial[0][20]", "u_tracker.partial[2][20]",
             "u_tracker.partial[4][20]", "u_tracker.partial[6][20]"]
reason    = "synthesis removes these bits of the Booth products' carry-save registers"

# ----------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers OKAY (0) or SLVERR (2) only, so bit 0 of both responses is 0 (Anticline-PTC interface, section 1)"

[[allow]]
what   = "unread_input"
names  = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]",
          "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]"]
reason = "the registers sit at word-aligned addresses, and no field lies above bit 27 (Anticline-PTC interface, section 3)"
