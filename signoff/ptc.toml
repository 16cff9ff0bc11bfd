# ======================================================================
# ptc.toml : sign-off configuration of the top level
# ======================================================================
include = "signoff/ptc.limits.toml"
design  = "designs/ptc.json"
