# ============================================================================
# late_sinks.tcl : input capture registers onto later leaves
# ============================================================================

# An input port's budget counts from the register nearest the mean clock
# arrival, so a capture register on an early leaf loses that leaf's lead
# from its path. In run top_19, u_gaze_capture0's registers stood on a leaf
# 73 ps (late against early) before the budgets' reference register, and
# their paths from gaze0_valid, 220 um down the west channel, missed setup
# by 9.7 ps, while leaves within 40 um of them arrived up to 15 ps later.
# Each register that misses setup from an input port moves to the leaf of
# its tree within 40 um that makes up the miss and 5 ps by the least
# shift, when its own paths and its hold from the ports can give that much.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set reach [expr {40 * $dbu}]
set extra 5.0

# Leaf nets of the register trees with their buffer's place and arrival
set leaves {}
foreach inst [$block getInsts] {
  if {![regexp {^clkbuf_leaf_\d+_(.+)$} [$inst getName] -> tree]} continue
  set output [$inst findITerm Y]
  if {$output eq "NULL"} continue
  set arrival [get_property [get_pins [$inst getName]/Y] arrival_max_rise]
  lassign [$inst getLocation] x y
  lappend leaves [list [$output getNet] $tree $x $y $arrival]
}

# Registers that miss setup from an input port
set misses [dict create]
foreach path [find_timing_paths -path_delay max -from [all_inputs -no_clocks] -slack_max 0 \
                -group_path_count 10000 -endpoint_path_count 1] {
  set end [get_property $path endpoint]
  set name [[[sta::sta_to_db_pin $end] getInst] getName]
  set slack [get_property $path slack]
  if {![dict exists $misses $name] || $slack < [dict get $misses $name]} {
    dict set misses $name $slack
  }
}

set moved 0
set left 0
dict for {name slack} $misses {
  set inst [$block findInst $name]
  set clock_iterm [$inst findITerm CLK]
  if {$clock_iterm eq "NULL"} {
    utl::warn FLW 958 "Late sinks: $name has no CLK pin; left."
    incr left
    continue
  }
  set here [$clock_iterm getNet]
  set driver ""
  foreach iterm [$here getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver eq ""} {
    utl::warn FLW 959 "Late sinks: the clock net of $name has no driver; left."
    incr left
    continue
  }
  if {![regexp {^clkbuf_leaf_\d+_(.+)$} [$driver getName] -> tree]} {
    utl::warn FLW 960 "Late sinks: $name hangs on [$driver getName], not on a leaf; left."
    incr left
    continue
  }
  set now [get_property [get_pins [$driver getName]/Y] arrival_max_rise]
  set need [expr {-$slack + $extra}]

  # Room on the register's own paths and on its hold from the ports. Hold
  # on its scan input is left to the hold repair that follows.
  set room_setup 1e9
  set cell [sta::find_instance $name]
  foreach path [find_timing_paths -path_delay max -from $cell -group_path_count 1] {
    set room_setup [get_property $path slack]
  }
  set room_hold 1e9
  foreach path [find_timing_paths -path_delay min -from [all_inputs -no_clocks] -to $cell -group_path_count 1] {
    set room_hold [get_property $path slack]
  }

  # The earliest leaf that gives enough, within reach and room
  lassign [$inst getLocation] x y
  set best ""
  foreach leaf $leaves {
    lassign $leaf net leaf_tree lx ly arrival
    if {$leaf_tree ne $tree || $net eq $here} continue
    if {abs($lx - $x) + abs($ly - $y) > $reach} continue
    set gain [expr {$arrival - $now}]
    if {$gain < $need} continue
    if {$gain > $room_setup - $extra || $gain > $room_hold - 8.0} continue
    if {$best eq "" || $gain < [lindex $best 1]} { set best [list $net $gain] }
  }
  if {$best eq ""} {
    utl::warn FLW 961 [format "Late sinks: no leaf for %s (slack %.1f ps, room %.1f ps setup, %.1f ps hold)." \
      $name $slack $room_setup $room_hold]
    incr left
    continue
  }
  lassign $best net gain
  $clock_iterm disconnect
  $clock_iterm connect $net
  utl::info FLW 962 [format "Late sinks: %s from %s to %s, %.1f ps later (slack %.1f ps)." \
    $name [$here getName] [$net getName] $gain $slack]
  incr moved
}
utl::info FLW 963 "Late sinks: $moved registers moved, $left left."
