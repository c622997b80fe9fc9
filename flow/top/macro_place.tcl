# ============================================================================
# macro_place.tcl : lanes and spine macros from the floorplan generator
# ============================================================================

source $::env(LDC_BUILD)/floorplan/macros.tcl
