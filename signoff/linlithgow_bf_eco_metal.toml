# ============================================================================
# linlithgow_bf_eco_metal.toml  Sign-off of the stepping's metal change
# ============================================================================
include = ["signoff/linlithgow_bf_eco_metal.limits.toml", "signoff/common.toml", "signoff/feed_points.toml"]
design  = "build/metal/source/design.json"

[vars]
layout = "build/metal/eco"

# ----------------------------------------------------------------------------
# Build results
# ----------------------------------------------------------------------------
[files]
synth = "build/metal/synth/linlithgow_bf.v"
def   = "$layout/final.def"
gds   = "$layout/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc", "constraints/eco.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc", "constraints/eco.sdc"]

# ----------------------------------------------------------------------------
# What the metal change keeps
# ----------------------------------------------------------------------------
[frozen]
start  = "build/eco/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
layers = ["Metal1", "TopVia1", "TopMetal1"]
# The change's clock gates join clock leaves, each clocking its own group's
# two flops, so those spare cells join the clock tree
except = ["spare_*"]
reason = "release 1.2 changes only Via1 to Via4 and Metal2 to Metal5 of release 1.1's routed automotive stepping, and the spare cells that it connects join the clock tree"
