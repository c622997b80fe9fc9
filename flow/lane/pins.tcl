# ============================================================================
# pins.tcl : lane ports on the spine edge
# ============================================================================

# Mid height of the die
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set middle [expr {[[$block getDieArea] yCenter] / double($dbu)}]

# Signal ports other than clk
set ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getName] eq "clk"} continue
  lappend ports [$bterm getName]
}

# Every port on the east edge (M4), clk at mid height
set_io_pin_constraint -pin_names clk -region "right:[expr {$middle - 1}]-[expr {$middle + 1}]"
set_io_pin_constraint -pin_names $ports -region right:*
