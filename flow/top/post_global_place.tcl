# ============================================================================
# post_global_place.tcl : merge cells into the merge region
# ============================================================================

# Each merge cell that the global placer left outside the merge region is
# moved to the nearest place inside it. The region is an inclusive one at
# the spine's south end, beside the pixel ports (regions.tcl, written by
# top_floorplan.py). The global placer honours a region only through a
# group, and with the region as a group it found the region's free area
# negative and diverged (GPL-0305). Left outside, 509 of the 1,612 merge
# cells of run top_15 stood up to 128 um north of the region, among them
# eye 0's out_valid register 99 um north of the pix0_ready port, so that the
# ready path ran up to it and back (about 120 ps of wire and repeaters).
# Only the registers keep the merges' names after synthesis, so the
# region's members are registers.
set block  [ord::get_db_block]
set region [$block findRegion merges]
if {$region eq "NULL"} {
  utl::error FLW 940 "Merge region: no region named merges."
}
set boxes [$region getBoundaries]
if {[llength $boxes] != 1} {
  utl::error FLW 941 "Merge region: [llength $boxes] boxes, 1 expected."
}
set box [lindex $boxes 0]
set x_low  [$box xMin]
set y_low  [$box yMin]
set x_high [$box xMax]
set y_high [$box yMax]

set members 0
set moved   0
set furthest 0
foreach inst [$region getRegionInsts] {
  incr members
  set master [$inst getMaster]
  lassign [$inst getLocation] x y
  set new_x [expr {min(max($x, $x_low), $x_high - [$master getWidth])}]
  set new_y [expr {min(max($y, $y_low), $y_high - [$master getHeight])}]
  if {$new_x == $x && $new_y == $y} continue
  set furthest [expr {max($furthest, abs($new_x - $x) + abs($new_y - $y))}]
  $inst setLocation $new_x $new_y
  incr moved
}
if {$members == 0} {
  utl::error FLW 942 "Merge region: no member cells."
}
utl::info FLW 943 [format "Merge region: %d of %d merge cells moved inside, the furthest by %.1f um." \
  $moved $members [expr {$furthest / double([$block getDbUnitsPerMicron])}]]

# The merge cells are held while a second global placement, from the first
# one's places, moves the logic between them and the rest. An incremental
# placement would skip a design whose cells are all placed. Detailed
# placement legalizes the merge cells afterwards.
foreach inst [$region getRegionInsts] { $inst setPlacementStatus FIRM }
global_placement -skip_initial_place -density [place_density_with_lb_addon] \
  -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
  -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) -routability_driven
foreach inst [$region getRegionInsts] { $inst setPlacementStatus PLACED }
