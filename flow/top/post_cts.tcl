# ============================================================================
# post_cts.tcl : top tree latency, memories, remote leaves and sinks
# ============================================================================

set block [ord::get_db_block]

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc rise_arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

proc median {values} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

# A clock buffer of master at (x, y) in database units, driven by input. It
# returns the buffer's new output net, and the caller moves the loads onto
# it. The buffers are made in the database, because insert_buffer misreads
# a load whose flattened instance name holds a '/' (u_gaze1_reset_sync/...).
proc clock_buffer {master input x y name} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block clknet_$name]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  return $output
}

# ----------------------------------------------------------------------------
# Tree as built
# ----------------------------------------------------------------------------
set ::clock_tree_built 1
read_sdc $::env(LDC_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Branch buffers above the leaves
# ----------------------------------------------------------------------------
# Each branch buffer that drives more leaf buffers than a leaf cluster
# holds sinks is split. Its leaves are cut into groups of at most 12 along
# the longer side of their box, and each group beyond the one nearest the
# buffer gets a copy of it at the group's centre, driven from the buffer's
# input net. In run top_22 one such buffer at the spine's north end drove
# 31 leaf buffers up to 35.7 um away and its neighbour 24 (67.7 fF); their
# furthest leaves held the tree's latest registers, 112.1 ps of flat skew.
proc leaf_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {![string match clkbuf_leaf_* [[$iterm getInst] getName]]} { return {} }
    lappend loads $iterm
  }
  return $loads
}

set split_limit 12
set splits {}
foreach inst [$block getInsts] {
  if {![regexp {^clkbuf_[0-9]+_[0-9]+__f_} [$inst getName]]} continue
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  if {$input eq "NULL" || $output eq "NULL"} continue
  set loads [leaf_loads $output]
  set count [llength $loads]
  if {$count <= $split_limit} continue

  set points {}
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] x y
    lappend points [list $iterm $x $y]
  }
  set xs [lmap point $points { lindex $point 1 }]
  set ys [lmap point $points { lindex $point 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set points [lsort -integer -index $axis $points]

  set groups [expr {($count + $split_limit - 1) / $split_limit}]
  set size [expr {double($count) / $groups}]
  lassign [$inst getLocation] bx by
  set parts {}
  for {set g 0} {$g < $groups} {incr g} {
    set part [lrange $points [expr {int(round($g * $size))}] [expr {int(round(($g + 1) * $size)) - 1}]]
    set cx [expr {[tcl::mathop::+ {*}[lmap point $part { lindex $point 1 }]] / [llength $part]}]
    set cy [expr {[tcl::mathop::+ {*}[lmap point $part { lindex $point 2 }]] / [llength $part]}]
    lappend parts [list [expr {abs($cx - $bx) + abs($cy - $by)}] $cx $cy $part]
  }
  set parts [lsort -real -index 0 $parts]

  set copies 0
  foreach part [lrange $parts 1 end] {
    lassign $part distance cx cy members
    set net [clock_buffer [$inst getMaster] $input $cx $cy [$inst getName]_split_$copies]
    foreach member $members {
      set iterm [lindex $member 0]
      $iterm disconnect
      $iterm connect $net
    }
    incr copies
  }
  lappend splits [format "%s (%d leaves, %d groups)" [$inst getName] $count $groups]
}
estimate_parasitics -placement
utl::info FLW 930 "Clock tree: [llength $splits] branch buffers split: [join $splits {, }]."

# ----------------------------------------------------------------------------
# Register latency against the lanes
# ----------------------------------------------------------------------------
# Each chain of delay buffers that leads only to registers of clk is
# shortened until the median arrival of its registers lies within half a
# buffer of the lanes' mid rise arrival, which is the lane pins' mean
# arrival plus the mean of the view's min and max rise arcs. The builder
# balances the top's registers to the mean of the view's rise and fall max
# arcs, which put them 70 to 90 ps after the lanes' registers, and the
# clock gates hang on the macro tree behind chains of their own (the
# fitter's gated registers at 566 ps against a register median of 490 ps
# in run top_12, flat).
set lib [open $::env(LDC_LANE_LIB)]
set text [read $lib]
close $lib
set rise {}
set arc {timing_type : KIND;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)}
foreach kind {min_clock_tree_path max_clock_tree_path} {
  if {![regexp [string map [list KIND $kind] $arc] $text -> value]} {
    utl::error FLW 920 "No $kind rise arc in $::env(LDC_LANE_LIB)."
  }
  lappend rise $value
}
set lane_latency [expr {([lindex $rise 0] + [lindex $rise 1]) / 2.0}]

proc lane_pin_arrival {} {
  set lanes {}
  foreach pin [sta::all_registers -clock_pins] {
    if {[get_property [$pin instance] ref_name] ne "ldc_lane"} continue
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && abs($arrival) < 1e9} {
      lappend lanes $arrival
    }
  }
  if {[llength $lanes] != 4} {
    utl::error FLW 921 "Clock arrivals: [llength $lanes] lane pins."
  }
  return [expr {[tcl::mathop::+ {*}$lanes] / 4.0}]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  return $loads
}

proc is_delay_buffer {inst} {
  return [string match delaybuf_* [$inst getName]]
}

# Clock pins below a net, through the tree's buffers and clock gates:
# {registers lanes}, registers as pin names, lanes as a count
proc sinks_below {net} {
  set registers {}
  set lanes 0
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [net_loads $net] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$inst getMaster] isBlock]} {
        incr lanes
      } elseif {[string match BUF* $master] || [string match INV* $master] || [string match ICG* $master]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
        }
      } else {
        lappend registers "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return [list $registers $lanes]
}

proc median_arrival {pins} {
  set arrivals {}
  foreach name $pins {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} continue
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && abs($arrival) < 1e9} {
      lappend arrivals $arrival
    }
  }
  if {![llength $arrivals]} { return "" }
  return [median $arrivals]
}

# Chains of single-load delay buffers, first to last
set chains {}
foreach inst [$block getInsts] {
  if {![is_delay_buffer $inst]} continue
  set driver [net_driver [[$inst findITerm A] getNet]]
  if {$driver ne "" && [is_delay_buffer [$driver getInst]]} continue
  set chain [list $inst]
  while {1} {
    set loads [net_loads [[[lindex $chain end] findITerm Y] getNet]]
    if {[llength $loads] != 1 || ![is_delay_buffer [[lindex $loads 0] getInst]]} break
    lappend chain [[lindex $loads 0] getInst]
  }
  lappend chains $chain
}

set lane_pins [lane_pin_arrival]
set target [expr {$lane_pins + $lane_latency}]
set trims {}
foreach chain $chains {
  set first [[lindex $chain 0] getName]
  set tail_net [[[lindex $chain end] findITerm Y] getNet]
  lassign [sinks_below $tail_net] registers lanes
  if {$lanes || ![llength $registers]} continue
  set clocks [lmap clock [get_property [sta::find_pin [lindex $registers 0]] clocks] { get_name $clock }]
  if {"clk" ni $clocks} continue
  set median [median_arrival $registers]
  if {[llength $chain] > 1} {
    set step [expr {([rise_arrival [[lindex $chain end] getName]/Y] \
      - [rise_arrival $first/Y]) / double([llength $chain] - 1)}]
  } else {
    set step [expr {[rise_arrival $first/Y] - [rise_arrival $first/A]}]
  }
  set count [expr {int(floor(($median - $target) / $step + 0.5))}]
  set count [expr {max(0, min($count, [llength $chain]))}]
  lappend trims [list $chain $registers $median $step $count]
}

set removed 0
foreach trim $trims {
  lassign $trim chain registers median step count
  foreach buffer [lrange $chain 0 [expr {$count - 1}]] {
    set input [[$buffer findITerm A] getNet]
    set output [[$buffer findITerm Y] getNet]
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] eq $buffer} continue
      $iterm disconnect
      $iterm connect $input
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
    incr removed
  }
}
estimate_parasitics -placement
utl::info FLW 922 [format "Register latency: lane pins %.1f ps, lane registers +%.1f ps, target %.1f ps; %d delay buffers removed from %d chains." \
  $lane_pins $lane_latency $target $removed [llength $trims]]
foreach trim $trims {
  lassign $trim chain registers median step count
  utl::info FLW 928 [format "Delay chain of %d buffers (%.1f ps each) to %d registers: median %.1f ps, %d removed, now %.1f ps." \
    [llength $chain] $step [llength $registers] $median $count [median_arrival $registers]]
}

# ----------------------------------------------------------------------------
# Memories on the register tree
# ----------------------------------------------------------------------------
# Each memory's clock pin, held off the tree (pre_cts.tcl), gets a leaf
# buffer of its own, beside the nearest leaf buffer of the register tree
# and driven by that buffer's input net, so that it arrives with that
# leaf's registers. A memory clock pin loads 25 fF, as much as some 45
# register clock pins. Joined to a register leaf net (runs top_12 to
# top_17), it slowed that leaf by some 15 ps at placement, and in run
# top_17 the AXI write data registers on the leaf shared with broadcaster
# 1's staging memory stood up to 54.6 ps from the port registers' mean at
# SS, over the 45.45 ps bar.
proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set leaves {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_leaf_*_clk_regs [$inst getName]]} continue
  set input [[$inst findITerm A] getNet]
  if {$input ne "NULL" && [[$inst findITerm Y] getNet] ne "NULL"} {
    lappend leaves [list $inst $input {*}[pin_centre [$inst findITerm Y]]]
  }
}
if {![llength $leaves]} {
  utl::error FLW 911 "No register leaf buffer to stand the memories' buffers beside."
}
set joined {}
foreach inst [$block getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} continue
  set clock [$inst findITerm clk]
  if {[$clock getNet] ne "NULL"} continue
  lassign [pin_centre $clock] x y
  set best ""
  foreach leaf $leaves {
    lassign $leaf leaf_inst net leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  lassign $best leaf_inst net
  set name clkbuf_mem_[llength $joined]
  lassign [$leaf_inst getLocation] leaf_x leaf_y
  $clock connect [clock_buffer [$leaf_inst getMaster] $net $leaf_x $leaf_y $name]
  lappend joined [format "%s by %s beside %s (%.1f um)" [$inst getName] $name [$leaf_inst getName] \
    [microns $best_distance]]
}
if {[llength $joined] != 3} {
  utl::error FLW 929 "Clock tree: [llength $joined] memories joined, 3 expected."
}
utl::info FLW 912 "Clock tree: memories on leaf buffers of their own: [join $joined {, }]."
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Remote leaf groups
# ----------------------------------------------------------------------------
source $::env(LDC_ROOT)/flow/top/remote_leaves.tcl

# ----------------------------------------------------------------------------
# Remote sinks
# ----------------------------------------------------------------------------
# The reset synchronizers of the west ports stand in the channel between
# the west lanes, about 100 um from the tree, and the builder hung them on
# a branch net (clock slew 173.5 ps at TT in run top_11). Each register
# clock pin more than 40 um from its driver moves to the nearest leaf net
# of its tree where one lies within 40 um. Otherwise it gets a buffer
# beside it, and a repeater halfway when it lies more than 80 um away. The
# buffer adds some 30 ps to the leaf's arrival. In run top_17's tree four
# spine registers 40 to 42 um from their leaves got one, and at placement
# they stood 23 to 30 ps after the latest other register, the latest of
# them in u_broadcaster0, where flat timing found the tree's latest
# register (skew 101.8 ps at SS).

# Leaf buffers by tree (the name's end after clkbuf_leaf_N_)
set leaf_buffers [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^clkbuf_leaf_[0-9]+_(.+)$} [$inst getName] -> tree]} continue
  if {[[$inst findITerm Y] getNet] eq "NULL"} continue
  dict lappend leaf_buffers $tree $inst
}

# The nearest leaf buffer of the driver's tree within 40 um of the sink, or ""
proc nearer_leaf {leaf_buffers driver x y} {
  if {![regexp {^clkbuf_leaf_[0-9]+_(.+)$} [[$driver getInst] getName] -> tree]} { return "" }
  if {![dict exists $leaf_buffers $tree]} { return "" }
  set best ""
  foreach inst [dict get $leaf_buffers $tree] {
    lassign [$inst getLocation] lx ly
    set distance [microns [expr {abs($x - $lx) + abs($y - $ly)}]]
    if {$distance <= 40.0 && ($best eq "" || $distance < $best_distance)} {
      set best $inst
      set best_distance $distance
    }
  }
  return $best
}

set remote {}
foreach pin [sta::all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
  if {[[[$iterm getInst] getMaster] isBlock]} continue
  set net [$iterm getNet]
  set driver ""
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} { set driver $other }
  }
  if {$driver eq ""} continue
  lassign [[$iterm getInst] getLocation] x y
  lassign [[$driver getInst] getLocation] dx dy
  set distance [microns [expr {abs($x - $dx) + abs($y - $dy)}]]
  if {$distance > 40.0} {
    set leaf [nearer_leaf $leaf_buffers $driver $x $y]
    if {$leaf ne ""} {
      $iterm disconnect
      $iterm connect [[$leaf findITerm Y] getNet]
      lassign [$leaf getLocation] lx ly
      utl::info FLW 945 [format "Remote clock sink %s, %.1f um from its driver, moved to %s (%.1f um)." \
        [get_full_name $pin] $distance [$leaf getName] [microns [expr {abs($x - $lx) + abs($y - $ly)}]]]
      continue
    }
    lappend remote [list $pin $x $y $dx $dy $distance]
  }
}

set index 0
foreach sink $remote {
  lassign $sink pin x y dx dy distance
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  if {$distance > 80.0} {
    set net [clock_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] $net \
      [expr {($x + $dx) / 2}] [expr {($y + $dy) / 2}] remote_${index}_mid]
  }
  set net [clock_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] $net $x $y remote_${index}]
  $iterm disconnect
  $iterm connect $net
  utl::info FLW 923 [format "Remote clock sink %s, %.1f um from its driver." [get_full_name $pin] $distance]
  incr index
}

source $::env(LDC_ROOT)/flow/rules/post_cts.tcl
