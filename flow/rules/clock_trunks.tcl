# ============================================================================
# clock_trunks.tcl : clock trunks held to their layers through routing
# ============================================================================

# ----------------------------------------------------------------------------
# Nets above the leaf buffers
# ----------------------------------------------------------------------------
# Traced from each clock's source ports through every cell that passes the
# clock on, clock gates included, as in the project's layer check. A net
# that reaches a register or macro clock pin is a leaf.
proc clock_trunk_nets {} {
  set block [ord::get_db_block]
  set frontier {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set bterm [$block findBTerm [get_full_name $source]]
      if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
        lappend frontier [$bterm getNet]
      }
    }
  }
  set seen [dict create]
  set trunks {}
  while {[llength $frontier]} {
    set net [lindex $frontier end]
    set frontier [lrange $frontier 0 end-1]
    if {[dict exists $seen [$net getId]]} continue
    dict set seen [$net getId] 1
    set sinks 0
    foreach iterm [$net getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set clock_pin [expr {[$mterm getSigType] eq "CLOCK"}]
      if {[$master isBlock] || ($clock_pin && ![string match ICG* [$master getName]])} {
        incr sinks
        continue
      }
      if {!$clock_pin} {
        set clocked 0
        foreach other [$master getMTerms] {
          if {[$other getSigType] eq "CLOCK"} { set clocked 1 }
        }
        if {$clocked} continue
      }
      foreach output [$inst getITerms] {
        if {[[$output getMTerm] getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
          lappend frontier [$output getNet]
        }
      }
    }
    if {!$sinks} {
      lappend trunks $net
    }
  }
  return $trunks
}

# ----------------------------------------------------------------------------
# Spacing rule and held cells
# ----------------------------------------------------------------------------
# Every trunk without the tree builder's root rule gets double spacing on
# the clock layers, because a net with a non-default rule is routed with the
# capacity of its own layers. Without a rule, the global router drops a
# clock net below its range wherever the range is full on one gcell edge,
# and then lets the whole net use the lower layers (M4 on the lane, whose
# only horizontal clock layer is M6).
set trunk_layers [string map {- :} $::env(LDC_CLOCK_LAYERS)]
if {[[ord::get_db_block] findNonDefaultRule CLOCK_TRUNK] eq "NULL"} {
  create_ndr -name CLOCK_TRUNK -width {*1} -spacing [list $trunk_layers *2]
}
set ruled 0
set held 0
foreach net [clock_trunk_nets] {
  if {[$net getNonDefaultRule] eq "NULL"} {
    assign_ndr -ndr CLOCK_TRUNK -net [$net getName]
    incr ruled
  }

  # Cells are locked against the repairs' legalization, because a net that
  # the incremental router takes up again can lose its layers.
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      incr held
    }
  }
}
utl::info FLW 913 "Clock trunks: spacing rule on $ruled nets, $held cells held in place."
