# ============================================================================
# post_pdn.tcl : top grid clean-up, then the M7 reserve
# ============================================================================

# A lane grid trims its last M7 stub at the lane's edge. Where a free track
# straddles that edge (the east lanes' east edge in run top_14), the stub
# left inside is narrower than the layer's minimum width. Such stubs go, and
# every via that touches them.
set block [ord::get_db_block]
set m7    [[ord::get_db_tech] findLayer M7]
set min_w [$m7 getWidth]

set slivers {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $m7} { continue }
      if {[$box getDX] < $min_w} {
        lappend slivers [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        odb::dbSBox_destroy $box
      }
    }
  }
}

set vias 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} { continue }
      foreach sliver $slivers {
        lassign $sliver x0 y0 x1 y1
        if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} {
          odb::dbSBox_destroy $box
          incr vias
          break
        }
      }
    }
  }
}
utl::info FLW 908 "Grid clean-up: [llength $slivers] M7 stubs below [expr {$min_w / double([$block getDbUnitsPerMicron])}] um wide and $vias vias on them removed."

source [file join [file dirname [info script]] .. rules m7_reserve.tcl]
