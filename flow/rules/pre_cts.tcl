# ============================================================================
# pre_cts.tcl : rules before the clock tree is built
# ============================================================================
source $::env(LDC_ROOT)/flow/rules/legalize_hook.tcl

# The tree builder sizes its buffering from the clock wire's resistance. The
# platform's estimate for clock wires is about 51 ohm/um, while the trunks
# route on LDC_CLOCK_LAYERS, whose lowest layer (M5) has about 19; with the
# platform's figure the builder inserts more levels than the routed trunks
# need, which lengthens the insertion delay that the flat tree's 600 ps limit
# counts.
source $::env(LDC_ROOT)/flow/rules/clock_layers.tcl
