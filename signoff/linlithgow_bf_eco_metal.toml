# ============================================================================
# linlithgow_bf_eco_metal.toml  Sign-off of the stepping's metal change
# ============================================================================
include = ["signoff/linlithgow_bf_eco_metal.limits.toml", "signoff/linlithgow_bf_eco_metal.except.toml", "signoff/common.toml", "signoff/feed_points.toml"]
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
# The nets that the change connects or routes again gain or lose Via1 cuts
# on release 1.1's Metal1 pins; they are listed, as sign-off prints them,
# in the included exception file, which make frozen-except writes from the
# two layouts. The spare cells that the change connects join the clock
# tree, and the spare tie nets that it empties lose their Via1 cuts.
reason = "release 1.2.1 changes only Via1 to Via4 and Metal2 to Metal5 of release 1.1's routed automotive stepping: each listed net gained or lost Via1 cuts, whose Metal1 enclosures land on existing Metal1 pins, and the merged Metal1 mask equals release 1.1's (the project's layer check); the spare cells that the change connects join the clock tree"
