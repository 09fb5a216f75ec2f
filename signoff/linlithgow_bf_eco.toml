# ============================================================================
# linlithgow_bf_eco.toml  Sign-off of the automotive stepping
# ============================================================================
include = ["signoff/linlithgow_bf_eco.limits.toml", "signoff/common.toml", "signoff/feed_points.toml"]
design  = "design.json"

[vars]
layout = "build/eco"

# ----------------------------------------------------------------------------
# Build results
# ----------------------------------------------------------------------------
[files]
synth = "build/synth/linlithgow_bf.v"
def   = "$layout/final.def"
gds   = "$layout/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc", "constraints/eco.sdc"]
vars = { CLK_CORE_PERIOD = "8.333" }

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc", "constraints/eco.sdc"]
vars = { CLK_CORE_PERIOD = "8.333" }

# ----------------------------------------------------------------------------
# What the timing ECO keeps
# ----------------------------------------------------------------------------
[frozen]
start  = "build/flow/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "logic", "placement"]
reason = "the stepping changes only sizes and buffers of the routed base revision"
