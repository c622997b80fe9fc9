# ============================================================================
# m7_reserve.tcl : every third M7 track kept for chip routing
# ============================================================================

# Obstructions one wire wide on tracks 0, 3, 6 and so on, full die height
# The obstructions are database objects, so they hold for every later stage.
set block [ord::get_db_block]
set layer [[ord::get_db_tech] findLayer M7]
set grid  [$block findTrackGrid $layer]
set die   [$block getDieArea]
set half  [expr {[$layer getWidth] / 2}]

set index 0
set reserved 0
foreach x [$grid getGridX] {
  if {$index % 3 == 0} {
    odb::dbObstruction_create $block $layer [expr {$x - $half}] [$die yMin] [expr {$x + $half}] [$die yMax]
    incr reserved
  }
  incr index
}
utl::info FLW 905 "M7 reserve: $reserved of $index tracks blocked."
