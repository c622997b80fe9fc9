# ============================================================================
# pre_cts.tcl : top clock tree rules, memories held off the tree
# ============================================================================

source $::env(LDC_ROOT)/flow/rules/pre_cts.tcl

# The tree builder puts the memories on the macro tree with the lane clock
# pins and balances them to the lanes' pins plus the lanes' own latency,
# which clocked the staging buffers 569 and 585 ps after the port and the
# calibration table 518 ps, against lane registers from 439 ps (run top_12,
# flat). Their clock pins are detached here and joined to the register
# tree's leaf nets once the tree is built (post_cts.tcl), as in the lane.
set detached 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} continue
  set clock [$inst findITerm clk]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
    utl::error FLW 925 "Memory [$inst getName] has no connected clock pin."
  }
  $clock disconnect
  incr detached
}
if {$detached != 3} {
  utl::error FLW 926 "Clock tree: $detached memory clock pins found, 3 expected."
}
utl::info FLW 927 "Clock tree: $detached memory clock pins held off the tree."
