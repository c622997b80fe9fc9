# ============================================================================
# slew_nets.tcl : a buffer on each net over the slew aim in the extraction
# ============================================================================

# The ECO round's repair times the nets that it changes with the placement
# estimate, which read 120.4 ps against 338.6 ps of extracted slew at
# _073353_/Y, on a net into two lanes, in run top_19 (78.0 against 330.0 ps
# at _104857_/B). The repair therefore counted such nets repaired, and they
# stayed over the 320 ps sign-off bar through every pass. Here each signal
# net with a pin over the current max transition in the extraction that the
# session holds, and under it with the placement estimate, gets a buffer
# after its driver, halfway between the driver and its loads' centre, so
# that the wire is split and the far part has a strong driver. Clock nets
# are left to the tree and only reported. The caller reads the extraction
# again after this script.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Pins over the limit, from the violators' table. Every line of the table
# is read: a line that is neither a heading, a rule nor a pin row stops the
# round.
proc slew_violators {} {
  with_output_to_variable text {report_check_types -max_slew -violators}
  set found [dict create]
  foreach line [split $text "\n"] {
    set line [string trim $line]
    if {$line eq "" || $line eq "max slew" || [string match "Pin *Limit*" $line] ||
        [regexp {^-+$} $line]} continue
    if {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+)\s+\(VIOLATED\)$} $line -> pin limit slew slack]} {
      dict set found $pin $slew
      continue
    }
    utl::error FLW 970 "Slew nets: unread line in the slew violators' table: $line"
  }
  return $found
}

# Pins over the limit in the extraction that the placement estimate reads
# under it: the repair would leave those.
set extracted [slew_violators]
estimate_parasitics -placement
set estimated [slew_violators]
set over {}
dict for {pin slew} $extracted {
  if {![dict exists $estimated $pin]} {
    lappend over [list $pin $slew]
  }
}
utl::info FLW 978 [format "Slew nets: %d pins over the limit in the extraction, %d with the estimate, %d only in the extraction." \
  [dict size $extracted] [dict size $estimated] [llength $over]]

# Nets of those pins, each with its worst pin. A pin is an instance's pin
# (INSTANCE/PIN, where the instance's flattened name may hold a '/' too) or a
# port; the database may hold the instance's name with its brackets
# escaped.
proc slew_pin_net {block name} {
  set slash [string last / $name]
  if {$slash > 0} {
    set inst_name [string range $name 0 [expr {$slash - 1}]]
    set pin_name [string range $name [expr {$slash + 1}] end]
    foreach candidate [list $inst_name [string map {[ \\[ ] \\]} $inst_name]] {
      set inst [$block findInst $candidate]
      if {$inst ne "NULL"} {
        set iterm [$inst findITerm $pin_name]
        if {$iterm ne "NULL"} { return [$iterm getNet] }
      }
    }
  }
  set bterm [$block findBTerm $name]
  if {$bterm ne "NULL"} { return [$bterm getNet] }
  utl::error FLW 971 "Slew nets: pin $name not found."
}

set nets [dict create]
foreach entry $over {
  lassign $entry name slew
  set net [slew_pin_net $block $name]
  if {$net eq "NULL"} {
    utl::error FLW 972 "Slew nets: pin $name has no net."
  }
  set key [$net getName]
  if {![dict exists $nets $key] || $slew > [lindex [dict get $nets $key] 1]} {
    dict set nets $key [list $net $slew $name]
  }
}

set index 0
set clocks 0
dict for {key entry} $nets {
  lassign $entry net slew name
  if {[$net getSigType] eq "CLOCK"} {
    utl::warn FLW 973 "Slew nets: clock net $key ($name, slew $slew) left to the tree."
    incr clocks
    continue
  }

  # Driver pin's place, and the centre of the load pins (a lane's pin, not
  # its origin)
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    set place [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {[$iterm isOutputSignal]} {
      set driver $place
    } else {
      lappend loads $place
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    set place [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {[$bterm getIoType] eq "INPUT"} {
      set driver $place
    } else {
      lappend loads $place
    }
  }
  if {$driver eq "" || $loads eq ""} {
    utl::error FLW 974 "Slew nets: net $key has no driver or no load."
  }
  set sum_x 0
  set sum_y 0
  foreach load $loads {
    lassign $load x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  lassign $driver dx dy
  set cx [expr {$sum_x / double([llength $loads])}]
  set cy [expr {$sum_y / double([llength $loads])}]
  set bx [expr {($dx + $cx) / 2.0 / $dbu}]
  set by [expr {($dy + $cy) / 2.0 / $dbu}]

  set sta_net [sta::find_net $key]
  if {$sta_net eq "NULL" || $sta_net eq ""} {
    utl::error FLW 975 "Slew nets: net $key not found in the timing graph."
  }
  insert_buffer -net $sta_net -buffer_cell BUFx12f_ASAP7_75t_R -location [list $bx $by] \
    -buffer_name slew_split_$index -net_name slew_split_net_$index
  utl::info FLW 976 [format "Slew nets: %s (%s, slew %s) split at (%.1f, %.1f) um, %d loads." \
    $key $name $slew $bx $by [llength $loads]]
  incr index
}
utl::info FLW 977 "Slew nets: $index nets split, $clocks clock nets left."
