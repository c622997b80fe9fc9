# ============================================================================
# handoff_netlist.tcl : hand-off netlists and parasitics of a routed level
# ============================================================================

# Routed database
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(LDC_SOURCE)
set stem $::env(LDC_VIEWS)/$::env(DESIGN_NAME)

# Netlists
write_verilog -remove_cells [find_physical_only_masters] $stem.v
write_verilog -include_pwr_gnd ${stem}_physical.v

# Parasitics as in the flow's final report
# The three corner files carry the same extraction, because the platform's
# extraction rules hold a single corner.
source $::env(PLATFORM_DIR)/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
foreach corner {SS TT FF} {
  write_spef ${stem}_$corner.spef
}
