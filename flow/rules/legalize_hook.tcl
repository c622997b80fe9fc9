# ============================================================================
# legalize_hook.tcl : rules that every placing stage needs
# ============================================================================

source $::env(LDC_ROOT)/flow/rules/padding.tcl
