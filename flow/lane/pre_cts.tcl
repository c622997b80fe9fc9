# ============================================================================
# pre_cts.tcl : lane clock tree rules, banks held off the tree
# ============================================================================

source $::env(LDC_ROOT)/flow/rules/pre_cts.tcl

# The bank clock pins are detached here and joined to register leaf nets
# once the tree is built (post_cts.tcl). The tree builder would put the
# macros on a tree of their own with the clock gates and balance it against
# the register tree only coarsely.
set detached 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set clock [$inst findITerm clk]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
    utl::error FLW 909 "Bank [$inst getName] has no connected clock pin."
  }
  $clock disconnect
  incr detached
}
utl::info FLW 910 "Clock tree: $detached bank clock pins held off the tree."
