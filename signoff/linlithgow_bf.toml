# ============================================================================
# linlithgow_bf.toml  Sign-off configuration of the beamformer block
# ============================================================================
include = "signoff/linlithgow_bf.limits.toml"
design  = "design.json"

# ----------------------------------------------------------------------------
# Build results
# ----------------------------------------------------------------------------
[files]
synth = "build/flow/synth/linlithgow_bf.v"
def   = "build/flow/final/linlithgow_bf.def"
gds   = "build/flow/final/linlithgow_bf.gds"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched by placement"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
[power]
workload = "test=workload"
from_ns  = "load_start_ns"
to_ns    = "load_end_ns"
