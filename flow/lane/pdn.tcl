# ============================================================================
# pdn.tcl : lane power grid, M1 to M6, pins on M6
# ============================================================================

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Standard cell grid
# ----------------------------------------------------------------------------
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ----------------------------------------------------------------------------
# Tile cache banks
# ----------------------------------------------------------------------------
# The bank rails are M4 under the core M5 straps, so this grid adds only the
# M4 to M5 vias. The halo keeps the core via stacks off the bank edges and
# must stay inside the row halo above and below a bank. At 1.08 um there, as
# the rows, the first rail below a bank column lay on the halo's edge and got
# via stacks only at the column's ends (run lane_08).
define_pdn_grid -name banks -voltage_domains CORE -macro -cells fakeram_256x64 \
  -halo {1.08 0.54 1.08 0.54}
add_pdn_connect -grid banks -layers {M4 M5}
