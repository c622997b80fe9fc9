# ============================================================================
# macro_place.tcl : lane bank placement from the floorplan generator
# ============================================================================

source $::env(LDC_BUILD)/floorplan/macros.tcl
