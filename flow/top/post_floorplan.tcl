# ============================================================================
# post_floorplan.tcl : top floorplan hook, scan flops
# ============================================================================

# Scan flops
source $::env(LDC_ROOT)/flow/scan/scan_swap.tcl

# Merge region
source $::env(LDC_BUILD)/floorplan/regions.tcl
