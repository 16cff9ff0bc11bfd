# ======================================================================
# ptc_tile.toml : sign-off configuration of the tile
# ======================================================================
include = "signoff/ptc_tile.limits.toml"
design  = "designs/ptc_tile.json"

# ----------------------------------------------------------------------
# Implementation files
# ----------------------------------------------------------------------

[files]
synth = "build/flow/ptc_tile/results/asap7/ptc_tile/base/1_2_yosys.v"
odb   = "build/flow/ptc_tile/results/asap7/ptc_tile/base/6_final.odb"
gds   = "build/flow/ptc_tile/results/asap7/ptc_tile/base/6_final.gds"

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/ptc_tile.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ptc_tile.sdc"]

# ----------------------------------------------------------------------
# Tile port budgets
# ----------------------------------------------------------------------

# The top has 0.56 ns to bring a feeder register to the far column, and
# the tile keeps about 0.31 ns from pin to register.
[[timing.port]]
name      = ["*"]
input_ns  = [0.0, 0.60]
output_ns = [0.0, 0.60]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 4.0

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flip-flops are swapped to SDFH and stitched by placed location after synthesis"
