# ============================================================================
# lane.mk : lane partition targets
# ============================================================================

LANE_BUILD   := $(LDC_ROOT)/build/flow/ldc_lane
LANE_RESULTS := $(LANE_BUILD)/results/asap7/ldc_lane/base
# Sign-off and the top take the first ECO round on the routed base
LANE_FINAL_VARIANT ?= eco
LANE_FINAL   := $(LANE_BUILD)/results/asap7/ldc_lane/$(LANE_FINAL_VARIANT)
LANE_RTL     ?= $(call design_files,ldc_lane)
LDC_VARS_ldc_lane = LANE_RTL="$(LANE_RTL)"

.PHONY: lane-synth lane-floorplan lane-place lane-legal

lane-synth:
	$(call orfs,ldc_lane,$(DONT_USE_SYNTH),synth)
	$(OPENROAD) -python -exit flow/lane_floorplan.py $(LANE_RESULTS)/1_synth.odb $(LANE_BUILD)/floorplan

# Before placement the repair only sizes the worst paths, since it has no wires
lane-floorplan: lane-synth
	$(call orfs,ldc_lane,$(DONT_USE_PLACE),TNS_END_PERCENT=5 floorplan)

# Global placement
lane-place: lane-floorplan
	$(call orfs,ldc_lane,$(DONT_USE_PLACE),$(LANE_RESULTS)/3_3_place_gp.odb)

# Repair and legal placement, as CI runs it
lane-legal: lane-place
	$(call orfs,ldc_lane,$(DONT_USE_PLACE),place)

# ----------------------------------------------------------------------------
# Reports and picture of a placed stage
# ----------------------------------------------------------------------------
LANE_STAGE ?= 3_5_place_dp

.PHONY: lane-report lane-image
lane-report:
	$(call orfs,ldc_lane,$(DONT_USE_PLACE),run RUN_SCRIPT=$(LDC_ROOT)/flow/place_report.tcl \
	  RUN_LOG_NAME_STEM=$(LANE_STAGE)_report LDC_STAGE=$(LANE_STAGE))

lane-image:
	$(OPENROAD) -python -exit flow/layout_shapes.py $(LANE_RESULTS)/$(LANE_STAGE).odb $(LANE_BUILD)/$(LANE_STAGE).json
	$(PYTHON_EXE) flow/layout_image.py $(LANE_BUILD)/$(LANE_STAGE).json $(LANE_BUILD)/$(LANE_STAGE).png

# Setup repair on the legal placement
.PHONY: lane-repair
lane-repair:
	$(call orfs,ldc_lane,$(DONT_USE_PLACE),TNS_END_PERCENT=10 do-3_place.sdc do-3_6_place_repair_timing)

# ----------------------------------------------------------------------------
# Clock tree, routing and GDS
# ----------------------------------------------------------------------------
.PHONY: lane-cts lane-grt lane-route lane-final
lane-cts: lane-legal
	$(call orfs,ldc_lane,$(DONT_USE_PLACE),cts)

lane-grt: lane-cts
	$(call orfs,ldc_lane,$(DONT_USE_PLACE),grt)

lane-route: lane-grt
	$(call orfs,ldc_lane,$(DONT_USE_PLACE),route)

lane-final: lane-route
	$(call orfs,ldc_lane,$(DONT_USE_PLACE),finish)

# ----------------------------------------------------------------------------
# ECO on the routed lane
# ----------------------------------------------------------------------------
LANE_ECO_FROM    ?= base
LANE_ECO_VARIANT ?= eco
LANE_ECO_SPEF    ?=

.PHONY: lane-eco lane-eco2
lane-eco: lane-final
	$(call eco_round,ldc_lane,$(LANE_ECO_FROM),$(LANE_ECO_VARIANT),$(LANE_ECO_SPEF))

# The first round reruns only when the routed base or the ECO script
# changes, because it takes an hour and 27 GB.
LANE_ECO_GDS := $(LANE_BUILD)/results/asap7/ldc_lane/eco/6_final.gds

$(LANE_ECO_GDS): $(LANE_RESULTS)/6_final.odb $(LDC_ROOT)/flow/rules/eco.tcl
	$(MAKE) --no-print-directory lane-eco

# Second round, from the first round's sign-off extraction
lane-eco2:
	$(MAKE) lane-eco LANE_ECO_FROM=eco LANE_ECO_VARIANT=eco2 LANE_ECO_SPEF=$(SIGNOFF_OUT)/ldc_lane_eco/parasitics
