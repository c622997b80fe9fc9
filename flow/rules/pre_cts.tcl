# ============================================================================
# pre_cts.tcl : rules before the clock tree is built
# ============================================================================

source $::env(LDC_ROOT)/flow/rules/legalize_hook.tcl

# Clock wires are estimated on the lowest of LDC_CLOCK_LAYERS (M5, about
# 19 ohm/um) instead of the platform's figure of about 51. The tree builder
# sizes its buffering from that resistance, and with the platform's figure
# it inserts more levels than the routed trunks need, which lengthens the
# insertion delay counted against the flat tree's 600 ps limit.
source $::env(LDC_ROOT)/flow/rules/clock_layers.tcl
