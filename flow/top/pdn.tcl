# ============================================================================
# pdn.tcl : top power grid, bump-fed mesh on M8 and M9
# ============================================================================

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Spine cells and mesh
# ----------------------------------------------------------------------------
# M7 carries only 32 nm stubs on the two free tracks between reserved ones,
# which are centred at 0.016 + 0.192 k um. With the core edge at 1.08 um the
# offset centres the VSS stub at 1.232 and the VDD stub at 1.296 (tracks 19
# and 20), and the pitch of 60 tracks repeats that. The reserve is drawn
# after the grid, because pdngen drops stubs and fails its channel repair
# beside the obstructions.
#
# The M9 straps lie under the bump columns, VDD centred at 25 + 50 k um and
# VSS 25 um east of it. The offset counts from the core edge at 1.08 um
# (21.92 put the centres 2 um west of the bumps in run top_09, and the
# sign-off drop analysis found its sources on no strap). The pair starts
# with VDD. pdngen starts it with VSS by default, which put VSS under the
# VDD bumps in run top_10.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4   -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4   -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.032 -spacing 0.032 -pitch 3.84  -offset 0.152
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 3.8   -pitch 10.8  -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 4.0   -spacing 21.0  -pitch 50.0  -offset 23.92 -starts_with POWER
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
# At most 19 of the 21 cuts that fit under an M8 strap, so that the array
# stands 82 nm inside it. The M7 stubs end flush with the last strap, and a
# full array left 4 nm of M7 beyond its end cut (28 V7.M7.EN.1 errors at the
# top edge in run top_09).
add_pdn_connect -grid core -layers {M7 M8} -max_rows 19
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# ----------------------------------------------------------------------------
# Lanes
# ----------------------------------------------------------------------------
# Lane supply pins on M6, reached by the M7 stubs
define_pdn_grid -name lanes -voltage_domains CORE -macro -cells ldc_lane
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch {0.078 0.078}

# ----------------------------------------------------------------------------
# Spine macros
# ----------------------------------------------------------------------------
define_pdn_grid -name memories -voltage_domains CORE -macro \
  -cells {fakeram_256x128 fakeram7_256x32} -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid memories -layers {M4 M5}
