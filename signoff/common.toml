# ============================================================================
# common.toml  Sign-off settings shared by every revision
# ============================================================================
# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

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

# ----------------------------------------------------------------------------
# Crossings: register port levels
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["u_config_bridge.request_level"]
to     = ["u_config_bridge.u_request_sync.stage"]
reason = "four-phase request level from clk_cfg into clk_core"

[[crossing]]
scheme = "synchroniser"
from   = ["u_config_bridge.ack_level"]
to     = ["u_config_bridge.u_ack_sync.stage"]
reason = "four-phase acknowledge level from clk_core into clk_cfg"

[[crossing]]
scheme = "synchroniser"
from   = ["rst_cfg_n"]
to     = ["u_config_bridge.u_cfg_reset_sync.stage"]
reason = "register port reset copied into clk_core, where it clears the bridge's core half synchronously"

# ----------------------------------------------------------------------------
# Crossings: register port buses
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "qualified"
from   = ["u_config_bridge.command_write", "u_config_bridge.command_address", "u_config_bridge.command_write_data"]
to     = ["u_config_bridge.access_write", "u_config_bridge.access_address", "u_config_bridge.access_write_data"]
reason = "command held in clk_cfg while the request level is high, captured behind a clock gate enabled from the request synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_config_bridge.read_data_held"]
to     = ["u_config_bridge.response_data"]
reason = "read data held in clk_core from one edge before the acknowledge level rises until the next request"

# ----------------------------------------------------------------------------
# Crossings: resets
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_core_n"]
to     = ["u_core_reset.stage"]
reason = "core reset, asserted asynchronously and released by two flops in clk_core"

[[crossing]]
scheme = "reset"
from   = ["rst_cfg_n"]
to     = ["u_cfg_reset.stage"]
reason = "register port reset, asserted asynchronously and released by two flops in clk_cfg"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "constant_output"
names  = ["cfg_rdata[22]", "cfg_rdata[23]", "cfg_rdata[24]", "cfg_rdata[25]", "cfg_rdata[26]",
          "cfg_rdata[27]", "cfg_rdata[28]", "cfg_rdata[29]", "cfg_rdata[30]", "cfg_rdata[31]"]
reason = "no register is wider than 22 bits, and unused read bits are zero"

[[allow]]
what   = "unread_input"
names  = ["cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]",
          "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "no register is wider than 22 bits, so write data above bit 21 has nowhere to go"

# ----------------------------------------------------------------------------
# Coverage
# ----------------------------------------------------------------------------
[[coverage.exclude]]
module = "register_file"
text   = ["default: ;"]
reason = "the configuration registers are clocked only for writes to words 0 to 3, so with scan_en low the case never reaches its default"
