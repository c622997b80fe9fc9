# ============================================================================
# post_global_place.tcl : region members into their regions
# ============================================================================

# Each member of the two inclusive regions (regions.tcl, written by
# top_floorplan.py) that the global placer left outside its region is moved
# to the nearest place inside it, and held there while the placer places
# the rest again. The merge region lies at the spine's south
# end, beside the pixel ports; the gaze region at the west end of the west
# channel, beside the gaze ports. The global placer honours a region only
# through a group, and with the merge region as a group it found the
# region's free area negative and diverged (GPL-0305). Left outside, 509 of
# the 1,612 merge cells of run top_15 stood up to 128 um north of the
# region, among them eye 0's out_valid register 99 um north of the pix0_ready
# port, so that the ready path ran up to it and back (about 120 ps of wire
# and repeaters). Only the registers keep their modules' names after
# synthesis, so the regions' members are registers.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set held  {}

# The gaze region also takes the logic between the gaze ports and its
# registers: the input ports' fan-out and the output ports' fan-in up to the
# first register, at most six cells deep. Those cells have lost their
# modules' names, and left to the placer between a port at the die's edge
# and a register beside it, the valid input's enable logic would stand where
# its other inputs pull it.
proc port_cone_cell {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master findMTerm CLK] ne "NULL"} { return 0 }
  return 1
}

proc gaze_port_cone {block} {
  set cone [dict create]
  foreach bterm [$block getBTerms] {
    if {![string match gaze* [$bterm getName]]} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set input [expr {[$bterm getIoType] eq "INPUT"}]
    set front [list $net]
    for {set depth 0} {$depth < 6 && $front ne ""} {incr depth} {
      set next {}
      foreach net $front {
        foreach iterm [$net getITerms] {
          if {$input == [$iterm isOutputSignal]} continue
          set inst [$iterm getInst]
          if {![port_cone_cell $inst] || [dict exists $cone [$inst getName]]} continue
          dict set cone [$inst getName] $inst
          foreach other [$inst getITerms] {
            if {[$other getSigType] in {POWER GROUND}} continue
            if {$input != [$other isOutputSignal]} continue
            if {[$other getNet] ne "NULL"} { lappend next [$other getNet] }
          }
        }
      }
      set front $next
    }
  }
  return [dict values $cone]
}

set gaze [$block findRegion gaze]
if {$gaze eq "NULL"} {
  utl::error FLW 940 "Region gaze: no such region."
}
set cone [gaze_port_cone $block]
foreach inst $cone {
  $gaze addInst $inst
}
utl::info FLW 947 "Region gaze: [llength $cone] cells between the gaze ports and their registers join it."

foreach name {merges gaze} {
  set region [$block findRegion $name]
  if {$region eq "NULL"} {
    utl::error FLW 940 "Region $name: no such region."
  }
  set boxes [$region getBoundaries]
  if {[llength $boxes] != 1} {
    utl::error FLW 941 "Region $name: [llength $boxes] boxes, 1 expected."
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
    lappend held $inst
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
    utl::error FLW 942 "Region $name: no member cells."
  }
  utl::info FLW 943 [format "Region %s: %d of %d member cells moved inside, the furthest by %.1f um." \
    $name $moved $members [expr {$furthest / double($dbu)}]]
}

# The members are held while a second global placement, from the first
# one's places, moves the logic between them and the rest. An incremental
# placement would skip a design whose cells are all placed. Detailed
# placement legalizes the members afterwards.
foreach inst $held { $inst setPlacementStatus FIRM }
global_placement -skip_initial_place -density [place_density_with_lb_addon] \
  -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
  -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) -routability_driven
foreach inst $held { $inst setPlacementStatus PLACED }
