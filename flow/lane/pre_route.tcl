# ============================================================================
# pre_route.tcl : lane rules ahead of global routing
# ============================================================================

source $::env(LDC_ROOT)/flow/rules/pre_route.tcl
source $::env(LDC_ROOT)/flow/rules/clock_trunks.tcl
