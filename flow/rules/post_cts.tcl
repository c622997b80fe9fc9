# ============================================================================
# post_cts.tcl : port budgets against the built tree, then repair
# ============================================================================

# The SDC is read again, because the port delays count from the mean clock
# arrival at the registers, which exists only once the tree is built. The
# flow has dropped SDC_FILE by now, so the path comes as LDC_SDC.
set ::clock_tree_built 1
read_sdc $::env(LDC_SDC)

# Repair and legal placement
source $::env(LDC_ROOT)/flow/rules/padding.tcl
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
