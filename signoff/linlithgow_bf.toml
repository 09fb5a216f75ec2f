# ============================================================================
# linlithgow_bf.toml  Sign-off configuration of the beamformer block
# ============================================================================
include = ["signoff/linlithgow_bf.limits.toml", "signoff/common.toml", "signoff/feed_points.toml"]
design  = "design.json"

# ----------------------------------------------------------------------------
# Build results
# ----------------------------------------------------------------------------
[files]
synth = "build/synth/linlithgow_bf.v"
def   = "build/flow/final.def"
gds   = "build/flow/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]
vars = { CLK_CORE_PERIOD = "8.333" }

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]
vars = { CLK_CORE_PERIOD = "8.333" }
