# ============================================================================
# clock_layers.tcl : clock trunks on the upper layers
# ============================================================================

# The router gives the clock layer range only to clock nets that drive no
# register, so the leaf nets keep the signal layers and every net above the
# leaf buffers is held to LDC_CLOCK_LAYERS.
set_routing_layers -clock $::env(LDC_CLOCK_LAYERS)

# Clock wire estimate on the lowest clock layer
set_wire_rc -clock -layer [lindex [split $::env(LDC_CLOCK_LAYERS) -] 0]
