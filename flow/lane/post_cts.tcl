# ============================================================================
# post_cts.tcl : lane clock root and banks, then the shared repair
# ============================================================================

# ----------------------------------------------------------------------------
# Clock input buffer
# ----------------------------------------------------------------------------
# A buffer beside the clk pin on the east edge drives the wire of about
# 100 um to the tree's roots, which the port's driver (BUFx4 in sign-off)
# would otherwise charge together with both roots' inputs. It is inserted
# after the tree, because the tree builder skips a clock net that already
# holds a clock buffer (CTS-0105).
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
insert_buffer -buffer_cell BUFx24_ASAP7_75t_SL -net clk \
  -location [list [expr {[$pin_box xMin] / double($units) - 4.0}] [expr {[$pin_box yMin] / double($units)}]] \
  -buffer_name clkbuf_port -net_name clk_port

# ----------------------------------------------------------------------------
# Banks on the register tree
# ----------------------------------------------------------------------------
# Bank clock pins onto the nearest register leaf net
proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Register leaf nets
set leaves {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_leaf_*_clk_regs [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend leaves [list [$iterm getNet] {*}[pin_centre $iterm]]
    }
  }
}
if {![llength $leaves]} {
  utl::error FLW 911 "No register leaf net to hang the banks on."
}

# Nearest leaf of each bank
set joined {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set clock [$inst findITerm clk]
  if {[$clock getNet] ne "NULL"} continue
  lassign [pin_centre $clock] x y
  set best ""
  foreach leaf $leaves {
    lassign $leaf net leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  $clock connect $best
  lappend joined [format "%s on %s (%.1f um)" [$inst getName] [$best getName] \
    [expr {$best_distance / double($units)}]]
}
utl::info FLW 912 "Clock tree: [llength $joined] banks on register leaf nets: [join $joined {, }]."

# Shared repair
source $::env(LDC_ROOT)/flow/rules/post_cts.tcl
