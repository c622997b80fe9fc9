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
#
# The M8 straps are 1.7 um wide and 1.0 um apart, the deck's spacing for
# edges of 1 um and more (the technology allows M8 up to 2 um wide), so that
# a pair repeats at the lanes' M6 pin pitch of 5.4 um. The lanes of the north
# row sit 1.08 um off those of the south row, modulo 5.4 um, and the offset
# with VDD first puts each VDD strap (2.83 + 5.4 k um) over the VDD pins of
# both rows.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4   -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4   -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.032 -spacing 0.032 -pitch 3.84  -offset 0.152
add_pdn_stripe -grid core -layer M8 -width 1.7   -spacing 1.0   -pitch 5.4   -offset 2.6 -starts_with POWER
add_pdn_stripe -grid core -layer M9 -width 4.0   -spacing 21.0  -pitch 50.0  -offset 23.92 -starts_with POWER
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
# Two rows fewer than fit under an M8 strap, so that the array stands inside
# it. The M7 stubs end flush with the last strap, and a full array left 4 nm
# of M7 beyond its end cut (28 V7.M7.EN.1 errors at the top edge in run
# top_09).
add_pdn_connect -grid core -layers {M7 M8} -max_rows 20
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# ----------------------------------------------------------------------------
# Lanes
# ----------------------------------------------------------------------------
# Each lane draws its current from its 27 pairs of M6 pins. Over a lane, M7
# carries no signal, so both free tracks between reserved ones hold a stub,
# VSS on the first (0.080 + 0.192 k um) and VDD on the second, and each net
# has a stub every 0.192 um. A lane grid's offset counts from the lane's west
# edge, so it is worked out for each lane from its place. With the sign-off
# drop analysis, which feeds each lane at the middle of its M6 pins, the
# stubs every 3.84 um and the M8 straps of 1.6 um at 10.8 um of run top_13
# gave 6.03% on VDD and 4.52% on VSS. This grid, drawn on that run's global
# route database, gave 2.23% and 1.61% (record of run top_14).
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach lane [[ord::get_db_block] getInsts] {
  if {[[$lane getMaster] getName] ne "ldc_lane"} { continue }
  set west [[$lane getBBox] xMin]
  set first [expr {80 * $dbu / 1000}]
  set step [expr {192 * $dbu / 1000}]
  set vss [expr {$first + (($west - $first + $step - 1) / $step) * $step}]
  set name "lane_[$lane getName]"
  define_pdn_grid -name $name -voltage_domains CORE -macro -instances [$lane getName]
  add_pdn_stripe -grid $name -layer M7 -width 0.032 -spacing 0.032 -pitch 0.192 \
    -offset [expr {double($vss - $west) / $dbu}]
  add_pdn_connect -grid $name -layers {M6 M7} -cut_pitch {0.078 0.078}
  add_pdn_connect -grid $name -layers {M7 M8} -max_rows 20
}

# ----------------------------------------------------------------------------
# Spine macros
# ----------------------------------------------------------------------------
define_pdn_grid -name memories -voltage_domains CORE -macro \
  -cells {fakeram_256x128 fakeram7_256x32} -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid memories -layers {M4 M5}
