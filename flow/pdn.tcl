# ============================================================================
# pdn.tcl  Rails, bank stripes and top supply straps
# ============================================================================

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
add_global_connection -net VDD -power  -pin_pattern {^VDD$}
add_global_connection -net VDD         -pin_pattern {^VDD!$}
add_global_connection -net VDD         -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -ground -pin_pattern {^VSS$}
add_global_connection -net VSS         -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Standard cell rails and block supply pins
# ----------------------------------------------------------------------------
define_pdn_grid -name core_grid -voltage_domains CORE -pins $strap_layer
add_pdn_stripe  -grid core_grid -layer Metal1 -width $rail_width -followpins
add_pdn_stripe  -grid core_grid -layer $strap_layer -width $strap_width \
                -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid core_grid -layers [list Metal1 $strap_layer]

# ----------------------------------------------------------------------------
# Banks
# ----------------------------------------------------------------------------
# Metal5 stripes cross the banks' Metal4 straps of VDD!, VDDARRAY! and VSS!.
define_pdn_grid -name bank_grid -macro -cells $bank_master -voltage_domains CORE
add_pdn_stripe  -grid bank_grid -layer $bank_stripe_layer -width $bank_stripe_width \
                -pitch $bank_stripe_pitch -offset $bank_stripe_offset
add_pdn_connect -grid bank_grid -layers [list Metal4 $bank_stripe_layer]
add_pdn_connect -grid bank_grid -layers [list $bank_stripe_layer $strap_layer]
