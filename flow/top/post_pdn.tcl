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

# A lane grid's M7 stubs end at the lane's north and south edges, where an
# M8 strap often crosses the edge. The V7 array there then ends flush with
# the stub (no enclosure beyond the cut), and where the spine grid's stub in
# the channel continues on the same track, the two ends stand 32 nm apart
# against a spacing of 40 nm (V7.M7.EN.1 and M7.S.2 at the lane edges in
# run top_14's sign-off). Each such stub end is carried 48 nm past the
# lane's edge, which joins it to a channel stub on the same track and
# leaves the array enclosed.
set reach [expr {48 * [$block getDbUnitsPerMicron] / 1000}]
set carried 0
foreach lane [$block getInsts] {
  if {[[$lane getMaster] getName] ne "ldc_lane"} { continue }
  set bbox [$lane getBBox]
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $m7} { continue }
        if {[$box xMin] < [$bbox xMin] || [$box xMax] > [$bbox xMax]} { continue }
        if {[$box yMax] == [$bbox yMax]} {
          odb::dbSBox_create $swire $m7 [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $reach}] STRIPE
          incr carried
        }
        if {[$box yMin] == [$bbox yMin]} {
          odb::dbSBox_create $swire $m7 [$box xMin] [expr {[$box yMin] - $reach}] [$box xMax] [$box yMin] STRIPE
          incr carried
        }
      }
    }
  }
}
utl::info FLW 909 "Grid clean-up: $carried lane stub ends carried past the lane edges."

source [file join [file dirname [info script]] .. rules m7_reserve.tcl]
