# ============================================================================
# unit.sdc  Clock of a datapath unit synthesized alone
# ============================================================================

# Only the unit proofs read this. Ports are left without delays, so the
# unit is built for area.
create_clock -name clk -period 8.333 [get_ports clk]

set_case_analysis 0 [get_ports scan_en]
