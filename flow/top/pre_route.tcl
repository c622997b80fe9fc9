# ============================================================================
# pre_route.tcl : top rules ahead of global routing
# ============================================================================

source $::env(LDC_ROOT)/flow/rules/pre_route.tcl

# The lane's trunk rule holds the top's trunks on M5 to M7 as well. Without
# it, 332.6 um of trunk wire on 106 nets lay below M5 in run top_11.
source $::env(LDC_ROOT)/flow/rules/clock_trunks.tcl
