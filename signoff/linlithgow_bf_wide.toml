# ============================================================================
# linlithgow_bf_wide.toml  Wide-bank derivative at 135 MHz
# ============================================================================
include = ["signoff/linlithgow_bf_wide.limits.toml", "signoff/common.toml", "signoff/wide_macro.toml",
           "signoff/feed_points_wide.toml"]
design  = "design_wide.json"

# ----------------------------------------------------------------------------
# Build results
# ----------------------------------------------------------------------------
[files]
synth = "build/wide/synth/linlithgow_bf.v"
def   = "build/wide/flow/final.def"
gds   = "build/wide/flow/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]
vars = { CLK_CORE_PERIOD = "7.407" }

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]
vars = { CLK_CORE_PERIOD = "7.407" }
