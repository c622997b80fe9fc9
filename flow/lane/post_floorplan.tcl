# ============================================================================
# post_floorplan.tcl : lane floorplan hook, scan flops
# ============================================================================

source $::env(LDC_ROOT)/flow/scan/scan_swap.tcl
