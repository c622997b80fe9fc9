# ============================================================================
# padding.tcl : one site each side of cells with many pins
# ============================================================================

# Every session that legalizes must source this first, because the padding
# lives in the placer's memory, not in the database. Clock and supply pins
# do not count as signal pins.
set padded {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock] || [$master isFiller] || [$master getType] ne "CORE"} continue
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] eq "SIGNAL"} {
        incr signals
      }
    }
    if {$signals >= 5} {
      lappend padded [$master getName]
    }
  }
}
set_placement_padding -masters $padded -left 1 -right 1
utl::info FLW 904 "Padding: [llength $padded] masters with five or more signal pins."
