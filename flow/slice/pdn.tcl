# ===========================================================================
# pdn.tcl : slice power grid, rails and M5 strap pins
# ===========================================================================

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------------------
# Standard cells
# ---------------------------------------------------------------------------
# The M5 straps run the full height of the slice, over the macros too, and
# are the slice's supply pins. The top's M6 straps land on them.
define_pdn_grid -name slice -voltage_domains CORE -pins M5
add_pdn_stripe -grid slice -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid slice -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid slice -layer M5 -width $::env(SLICE_STRAP_WIDTH) \
  -spacing $::env(SLICE_STRAP_SPACING) -pitch $::env(SLICE_STRAP_PITCH) \
  -offset $::env(SLICE_STRAP_OFFSET) -extend_to_boundary
add_pdn_connect -grid slice -layers {M1 M2}
add_pdn_connect -grid slice -layers {M2 M5}

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------
# The macros' M4 supply stripes meet the M5 straps above them.
define_pdn_grid -name macros -voltage_domains CORE -macro -default \
  -orient {R0 R180 MX MY} -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid macros -layers {M4 M5}
