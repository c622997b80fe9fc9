# ============================================================================
# scan_stitch.tcl : lane chains after the first global placement
# ============================================================================

source $::env(LDC_ROOT)/flow/scan/scan_stitch.tcl
scan_stitch 4 east
