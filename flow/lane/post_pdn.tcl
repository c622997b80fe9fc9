# ============================================================================
# post_pdn.tcl : blockages at lane row ends without a via stack
# ============================================================================

# Each row end whose first M2 to M5 via stack on either rail lies more than
# half a strap pitch in gets a placement blockage up to that stack. A cell in
# the middle of the grid lies at most half a pitch from a stack and has one
# on each side (M5 straps 2.7 um apart). Beside a bank the strap in the
# bank's grid halo has no stack, so the cells at that end draw from one
# stack only. In run lane_11, a row segment east of the bank column began
# 2.14 um west of its first stack, and the tree buffer placed there
# (clkbuf_5_13_0_clk_regs, a BUFx24) read a VSS drop of 0.561% against 0.5%.
# The next worst point, 2.39 mV, also stood at that end.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Stack positions (V2 cuts of VDD and VSS) by rail line
array set stacks {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} continue
      set via [$box getTechVia]
      if {$via eq "NULL" || $via eq ""} {
        set via [$box getBlockVia]
        if {$via eq "NULL" || $via eq ""} continue
      }
      if {[[$via getBottomLayer] getName] ne "M2"} continue
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      lappend stacks($y) [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
}
if {![array size stacks]} {
  utl::error FLW 950 "Row ends: no M2 via stacks found on VDD or VSS."
}

# The strap pitch, as the most common gap between stacks on a rail
array set gaps {}
foreach y [array names stacks] {
  set xs [lsort -integer -unique $stacks($y)]
  set stacks($y) $xs
  for {set i 1} {$i < [llength $xs]} {incr i} {
    set gap [expr {[lindex $xs $i] - [lindex $xs [expr {$i - 1}]]}]
    incr gaps($gap)
  }
}
set pitch 0
set most 0
foreach gap [array names gaps] {
  if {$gaps($gap) > $most} {
    set most $gaps($gap)
    set pitch $gap
  }
}
set half [expr {$pitch / 2}]

# The first stack into the segment from one end, on the rail at y
proc first_stack {xs from to} {
  set best ""
  foreach x $xs {
    if {$x < min($from, $to) || $x > max($from, $to)} continue
    set d [expr {abs($x - $from)}]
    if {$best eq "" || $d < $best} { set best $d }
  }
  return $best
}

# Fixed cells (end caps and taps) by row, which a blockage must not cover
array set fixed {}
foreach inst [$block getInsts] {
  if {![$inst isFixed]} continue
  set box [$inst getBBox]
  lappend fixed([$box yMin]) [list [$box xMin] [$box xMax]]
}

set made 0
set width 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set x0 [$box xMin]
  set x1 [$box xMax]
  set rails {}
  foreach y [list [$box yMin] [$box yMax]] {
    if {[info exists stacks($y)]} { lappend rails $stacks($y) }
  }
  if {[llength $rails] != 2} {
    utl::error FLW 951 "Row ends: row [$row getName] has stacks on [llength $rails] of its two rails."
  }
  foreach {from to} [list $x0 $x1 $x1 $x0] {
    set reach 0
    foreach xs $rails {
      set d [first_stack $xs $from $to]
      if {$d eq ""} {
        utl::error FLW 952 "Row ends: row [$row getName] has a rail without a stack."
      }
      set reach [expr {max($reach, $d)}]
    }
    if {$reach <= $half} continue
    set a [expr {min($from, $from + ($to > $from ? $reach : -$reach))}]
    set b [expr {max($from, $from + ($to > $from ? $reach : -$reach))}]

    # The end cap stays in its row
    if {[info exists fixed([$box yMin])]} {
      foreach cell $fixed([$box yMin]) {
        lassign $cell c0 c1
        if {$c1 <= $a || $c0 >= $b} continue
        if {$to > $from} { set a [expr {max($a, $c1)}] } else { set b [expr {min($b, $c0)}] }
      }
    }
    if {$b <= $a} continue
    set blockage [odb::dbBlockage_create $block $a [$box yMin] $b [$box yMax]]
    incr made
    set width [expr {max($width, $b - $a)}]
  }
}
utl::info FLW 953 [format "Row ends: %d placement blockages up to the first via stack, at most %.3f um wide (strap pitch %.3f um)." \
  $made [expr {double($width) / $dbu}] [expr {double($pitch) / $dbu}]]
