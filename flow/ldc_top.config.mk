# ============================================================================
# ldc_top.config.mk : ORFS settings for the top level
# ============================================================================

export PLATFORM         = asap7
export DESIGN_NAME      = ldc_top
export DESIGN_NICKNAME  = ldc_top

PLATFORM_LIB            = $(PLATFORM_DIR)/lib/NLDM
PLATFORM_LEF            = $(PLATFORM_DIR)/lef
LANE_VIEWS              = $(LDC_ROOT)/build/flow/ldc_lane/views

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
# The lanes are hardened blocks and enter as black boxes through their
# Liberty. The tile cache macro is listed too, because its wrapper is among
# the sources.
export VERILOG_FILES      = $(TOP_RTL)
export SDC_FILE           = $(LDC_ROOT)/constraints/ldc_top_func.sdc
export LDC_SDC            = $(SDC_FILE)
export LDC_FLOW           = 1
export SYNTH_HDL_FRONTEND = slang

# Continuous integration synthesizes the top before any lane has views, so
# with LDC_LANE_BLACKBOX set the lanes stay black boxes by name.
ifeq ($(LDC_LANE_BLACKBOX),1)
export SYNTH_BLACKBOXES   = ldc_lane
LANE_VIEW_LEF             =
LANE_VIEW_LIB             =
LANE_VIEW_FAST_LIB        =
else
LANE_VIEW_LEF             = $(LANE_VIEWS)/ldc_lane.lef
LANE_VIEW_LIB             = $(LANE_VIEWS)/ldc_lane_slow.lib
LANE_VIEW_FAST_LIB        = $(LANE_VIEWS)/ldc_lane_fast.lib
endif

export ADDITIONAL_LEFS    = $(PLATFORM_LEF)/fakeram_256x64.lef \
                            $(PLATFORM_LEF)/fakeram_256x128.lef \
                            $(PLATFORM_LEF)/fakeram7_256x32.lef \
                            $(LANE_VIEW_LEF)
TOP_MACRO_LIBS            = $(PLATFORM_LIB)/fakeram_256x64.lib \
                            $(PLATFORM_LIB)/fakeram_256x128.lib \
                            $(PLATFORM_LIB)/fakeram7_256x32.lib
export ADDITIONAL_LIBS    = $(TOP_MACRO_LIBS) $(LANE_VIEW_LIB)
# The GDS merge takes the final routed lane (flow/lane.mk)
LANE_FINAL_VARIANT       ?= eco
export ADDITIONAL_GDS     = $(LDC_ROOT)/build/flow/ldc_lane/results/asap7/ldc_lane/$(LANE_FINAL_VARIANT)/6_final.gds

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
export CORNER              = WC
export ASAP7_USE_VT        = LVT RVT SLVT
export ADDER_MAP_FILE      =
# Without -nofsm, synthesis re-encodes the fetch state machines (3 to 5 bits),
# and the sign-off RTL comparison then finds their registers without a partner.
# Without -nordff, memory inference folds the queue heads of the fetch limit
# queue, the AXI master and the broadcasters' area reads into read ports, and
# the mapper leaves unnamed copies that the comparison cannot pair.
export SYNTH_ARGS          = -noabc -nofsm -nordff
export ABC_AREA            = 0

# The port groups' reset synchronizers are equal, and synthesis would merge
# them into one flop that gates ports on three edges. The front end names
# each instance's module apart.
LDC_PORT_SYNCS             = axi gaze0 gaze1 pix0 pix1
export SYNTH_KEEP_MODULES  = $(foreach group,$(LDC_PORT_SYNCS),ldc_reset_sync$$ldc_top.u_$(group)_reset_sync)

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------
export CORNERS             = slow fast
export SLOW_LIB_FILES      = $(WC_NLDM_LIB_FILES) $(TOP_MACRO_LIBS) $(LANE_VIEW_LIB)
export FAST_LIB_FILES      = $(BC_NLDM_LIB_FILES) $(TOP_MACRO_LIBS) $(LANE_VIEW_FAST_LIB)
export HOLD_SLACK_MARGIN   = 12
export SETUP_SLACK_MARGIN  = 0

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
-include $(LDC_BUILD)/floorplan/floorplan.mk

export MACRO_PLACEMENT_TCL = $(LDC_ROOT)/flow/top/macro_place.tcl
export PDN_TCL             = $(LDC_ROOT)/flow/top/pdn.tcl
export MACRO_ROWS_HALO_X   = 1.08
export MACRO_ROWS_HALO_Y   = 1.08
export MIN_ROUTING_LAYER   = M2
export MAX_ROUTING_LAYER   = M7
export MIN_CLK_ROUTING_LAYER = M5
export POST_FLOORPLAN_TCL  = $(LDC_ROOT)/flow/top/post_floorplan.tcl
export POST_PDN_TCL        = $(LDC_ROOT)/flow/top/post_pdn.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# The spine's cells at the floorplan's spine density (flow/top_floorplan.py)
export PLACE_DENSITY       = 0.65
export GPL_TIMING_DRIVEN   = 0
export PRE_IO_PLACEMENT_TCL = $(LDC_ROOT)/flow/top/pins.tcl
# Gaze, APB and their clock and reset (151 pins) share the 10.8 um channel
# between lanes 0 and 2, so the west edge uses M4 and M6. Pins stand two
# tracks apart, which leaves 196 places on 225 M4 and 168 M6 tracks. At one
# track, detailed routing left the pclk pin's M6 shape 32 nm from both
# neighbours over the pin's 0.227 um length (two spacing errors in run
# top_09, whose cause inside the rule was not read further).
export IO_PLACER_H         = M4 M6
export IO_PLACER_V         = M5
export PLACE_PINS_ARGS     = -min_distance 2 -min_distance_in_tracks
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(LDC_ROOT)/flow/top/scan_stitch.tcl
export PRE_GLOBAL_PLACE_TCL = $(LDC_ROOT)/flow/rules/legalize_hook.tcl
export POST_GLOBAL_PLACE_TCL = $(LDC_ROOT)/flow/top/post_global_place.tcl
export PRE_DETAIL_PLACE_TCL = $(LDC_ROOT)/flow/rules/legalize_hook.tcl

# ----------------------------------------------------------------------------
# Clock tree and routing
# ----------------------------------------------------------------------------
export PRE_CTS_TCL         = $(LDC_ROOT)/flow/top/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# Leaf clusters hold up to 12 sinks within 25 um, because with the builder's
# own choice (20 sinks within 50 um) the leaf buffers of run top_10 took 44
# to 115 ps, most of the top registers' 120 ps spread. Macro pins go in
# pairs at most 80 um apart (the lane pins stand 75 um apart across the
# spine), in place of fours across 432 um, whose lane pins arrived 24 ps
# apart.
#
# Without obstruction awareness the builder leaves its branch buffers where
# the tree wants them and legalization moves them off the staging buffers.
# With it, the branch buffers of the north end stood south of those
# buffers, up to 70 um from their leaves, and the AXI port registers spread
# over 61 ps (run top_12's first tree).
export CTS_ARGS            = -sink_clustering_enable -repair_clock_nets \
                             -sink_clustering_size 12 -sink_clustering_max_diameter 25 \
                             -macro_clustering_size 2 -macro_clustering_max_diameter 80 \
                             -no_obstruction_aware
export POST_CTS_TCL        = $(LDC_ROOT)/flow/top/post_cts.tcl
export LDC_LANE_LIB        = $(LANE_VIEW_LIB)
export PRE_GLOBAL_ROUTE_TCL = $(LDC_ROOT)/flow/top/pre_route.tcl
export PRE_FINAL_REPORT_TCL = $(LDC_ROOT)/flow/top/pre_final_report.tcl
export LDC_CLOCK_LAYERS    = M5-M7
