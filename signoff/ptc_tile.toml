# ======================================================================
# ptc_tile.toml : sign-off configuration of the tile
# ======================================================================
include = "signoff/ptc_tile.limits.toml"
design  = "designs/ptc_tile.json"
