# ============================================================================
# ldc_lane.config.mk : ORFS settings for the lane partition
# ============================================================================

export PLATFORM         = asap7
export DESIGN_NAME      = ldc_lane
export DESIGN_NICKNAME  = ldc_lane

PLATFORM_LIB            = $(PLATFORM_DIR)/lib/NLDM
PLATFORM_LEF            = $(PLATFORM_DIR)/lef

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
export VERILOG_FILES      = $(LANE_RTL)
export SDC_FILE           = $(LDC_ROOT)/constraints/ldc_lane_func.sdc
export LDC_SDC            = $(SDC_FILE)
export LDC_FLOW           = 1
export SYNTH_HDL_FRONTEND = slang

export ADDITIONAL_LEFS    = $(PLATFORM_LEF)/fakeram_256x64.lef
export ADDITIONAL_LIBS    = $(PLATFORM_LIB)/fakeram_256x64.lib

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# Slow-corner mapping with LVT first (flops and clock buffers). No adder map,
# so that the multipliers keep their speed.
export CORNER              = WC
export ASAP7_USE_VT        = LVT RVT SLVT
export ADDER_MAP_FILE      =
export SYNTH_ARGS          = -noabc
export ABC_AREA            = 0

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------
export CORNERS             = slow fast
export SLOW_LIB_FILES      = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES      = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES   = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export HOLD_SLACK_MARGIN   = 12
export SETUP_SLACK_MARGIN  = 0

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
-include $(LDC_BUILD)/floorplan/floorplan.mk

export MACRO_PLACEMENT_TCL = $(LDC_ROOT)/flow/lane/macro_place.tcl
export PDN_TCL             = $(LDC_ROOT)/flow/lane/pdn.tcl
# Row ends beside a bank without a via stack within half a strap pitch are
# kept free of cells (flow/lane/post_pdn.tcl).
export POST_PDN_TCL        = $(LDC_ROOT)/flow/lane/post_pdn.tcl
# The row halo serves as the banks' pin keep-out, because a placement
# blockage there would cover the end caps of the channel rows (run lane_02).
export MACRO_ROWS_HALO_X   = 2.16
export MACRO_ROWS_HALO_Y   = 1.08
export MIN_ROUTING_LAYER   = M2
export MAX_ROUTING_LAYER   = M6
export MIN_CLK_ROUTING_LAYER = M5
export POST_FLOORPLAN_TCL  = $(LDC_ROOT)/flow/lane/post_floorplan.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
export PLACE_DENSITY       = 0.58
export GPL_TIMING_DRIVEN   = 0
export PRE_IO_PLACEMENT_TCL = $(LDC_ROOT)/flow/lane/pins.tcl
export PLACE_PINS_ARGS     = -min_distance 2 -min_distance_in_tracks
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(LDC_ROOT)/flow/lane/scan_stitch.tcl
export PRE_GLOBAL_PLACE_TCL = $(LDC_ROOT)/flow/rules/legalize_hook.tcl
export PRE_DETAIL_PLACE_TCL = $(LDC_ROOT)/flow/rules/legalize_hook.tcl

# ----------------------------------------------------------------------------
# Clock tree and routing
# ----------------------------------------------------------------------------
export PRE_CTS_TCL         = $(LDC_ROOT)/flow/lane/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# SLVT buffers throughout the tree take about 45 ps off the insertion at SS.
# The tree is built without obstruction awareness, so its branch buffers go
# where the tree wants them and legalization moves them beside the banks.
# With awareness, two branch buffers east of a bank column drove 20 leaves
# in the channel west of it, up to 104 um away (run lane_08).
export CTS_ARGS            = -sink_clustering_enable -repair_clock_nets \
                             -no_obstruction_aware \
                             -buf_list BUFx24_ASAP7_75t_SL -root_buf BUFx24_ASAP7_75t_SL
export POST_CTS_TCL        = $(LDC_ROOT)/flow/lane/post_cts.tcl
export PRE_GLOBAL_ROUTE_TCL = $(LDC_ROOT)/flow/lane/pre_route.tcl
export LDC_CLOCK_LAYERS    = M5-M6
