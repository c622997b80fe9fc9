# ============================================================================
# pre_route.tcl : rules ahead of global routing and its repair
# ============================================================================

source $::env(LDC_ROOT)/flow/rules/padding.tcl
source $::env(LDC_ROOT)/flow/rules/clock_layers.tcl
