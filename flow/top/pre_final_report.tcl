# ============================================================================
# pre_final_report.tcl : M8 and M9 resistance for the drop analysis
# ============================================================================

# The platform gives the mesh layers no resistance, and the final report's
# drop analysis stops on them (PSM-0021). The values are the extraction
# rules' figures in the platform's units, and no signal routes on M8 or M9.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
