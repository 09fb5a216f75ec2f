# ============================================================================
# linlithgow_bf_135.toml  Base layout at the 135 MHz grade
# ============================================================================
include = ["signoff/linlithgow_bf_135.limits.toml", "signoff/common.toml", "signoff/feed_points.toml"]
# The design description with clk_core at the grade's period, made by make
design  = "build/design_135.json"

# ----------------------------------------------------------------------------
# Build results
# ----------------------------------------------------------------------------
# The base revision's own layout, netlist and GDS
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
vars = { CLK_CORE_PERIOD = "7.407" }

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]
vars = { CLK_CORE_PERIOD = "7.407" }

