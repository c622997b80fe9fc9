# ============================================================================
# remote_leaves.tcl : leaf groups behind the tree's repeaters, tapped higher
# ============================================================================

# Sourced by post_cts.tcl once the tree's latency is set, with the procedures
# microns, median, net_driver, net_loads, sinks_below and median_arrival.
#
# The builder hangs a cluster of leaves far from the spine on a branch
# buffer of the last level and bridges the distance with repeaters. Their
# registers then arrive the repeaters' and the wire's delay after the rest.
# In run top_23 the gaze capture registers, in the gaze region 200 um west
# of the spine, hung on clkbuf_7_64 through repeaters wire1660 to wire1662,
# and all 70 stood 46 to 59 ps after the port registers' mean arrival at
# SS, 68 of them over the 45.45 ps bar.
#
# Each repeater driven by a branch buffer, whose loads reach leaf buffers
# only, leads a remote group. When the group's median arrival lies more
# than remote_margin after the median of the other registers, the repeater
# is driven from an ancestor of its branch buffer instead: of the ancestors
# whose net leaves the group's median no earlier than that median, the one
# that leaves it earliest.
set remote_margin 15.0  ;# ps

proc is_repeater {inst} {
  return [string match wire* [$inst getName]]
}

# Leaf buffers only below a repeater's output, through further repeaters
proc leaves_only {net} {
  set nets [list $net]
  set count 0
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [net_loads $net] {
      set inst [$iterm getInst]
      if {[is_repeater $inst]} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[string match clkbuf_leaf_* [$inst getName]]} {
        incr count
      } else {
        return 0
      }
    }
  }
  return $count
}

set groups {}
foreach inst [$block getInsts] {
  if {![is_repeater $inst]} continue
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  if {$input eq "NULL" || $output eq "NULL"} continue
  set driver [net_driver $input]
  if {$driver eq "" || [is_repeater [$driver getInst]]} continue
  if {![string match clkbuf_* [[$driver getInst] getName]]} continue
  if {[leaves_only $output] == 0} continue
  lappend groups [list $inst [lindex [sinks_below $output] 0]]
}

# Median arrival of the clk registers outside the groups
set grouped [dict create]
foreach group $groups {
  foreach name [lindex $group 1] { dict set grouped $name 1 }
}
set others {}
foreach pin [sta::all_registers -clock_pins] {
  if {[string match ldc_lane [get_property [$pin instance] ref_name]]} continue
  if {[string match fakeram* [get_property [$pin instance] ref_name]]} continue
  set name [get_full_name $pin]
  if {[dict exists $grouped $name]} continue
  set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
  if {"clk" ni $clocks} continue
  set arrival [get_property $pin arrival_max_rise]
  if {[string is double -strict $arrival] && abs($arrival) < 1e9} {
    lappend others $arrival
  }
}
if {![llength $others]} {
  utl::error FLW 931 "Remote leaves: no register arrival outside the groups."
}
set others_median [median $others]

set moved {}
foreach group $groups {
  lassign $group repeater registers
  set tap [$repeater findITerm A]
  set original [$tap getNet]
  set median [median_arrival $registers]
  if {$median eq "" || $median - $others_median <= $remote_margin} continue

  # Ancestors' output nets, nearest first
  set candidates {}
  set net $original
  while {1} {
    set driver [net_driver $net]
    if {$driver eq ""} break
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} break
    set net [$input getNet]
    if {[net_driver $net] eq ""} break
    lappend candidates $net
  }

  set best $original
  set best_median $median
  foreach net $candidates {
    $tap disconnect
    $tap connect $net
    estimate_parasitics -placement
    set trial [median_arrival $registers]
    if {$trial < $others_median} break
    set best $net
    set best_median $trial
  }
  $tap disconnect
  $tap connect $best
  estimate_parasitics -placement
  lappend moved [format "%s (%d registers) from %s to %s, median %.1f ps to %.1f ps" \
    [$repeater getName] [llength $registers] [$original getName] [$best getName] \
    $median [median_arrival $registers]]
}
utl::info FLW 932 [format "Remote leaves: %d groups, other registers' median %.1f ps; %d moved: %s." \
  [llength $groups] $others_median [llength $moved] [join $moved {, }]]
