# ============================================================================
# top.mk : lane abstract and top level targets
# ============================================================================

TOP_BUILD   := $(LDC_ROOT)/build/flow/ldc_top
TOP_RESULTS := $(TOP_BUILD)/results/asap7/ldc_top/base
# The lane enters synthesis as its Liberty view alone, because with its RTL
# among the sources the front end hands its parameters to the black box.
TOP_RTL     ?= $(shell $(PYTHON) flow/top_sources.py)
LDC_VARS_ldc_top = TOP_RTL="$(TOP_RTL)"

# ----------------------------------------------------------------------------
# Lane abstract
# ----------------------------------------------------------------------------
# Each corner gets its own session, because with both loaded the fast view
# would take the slow clock-to-output and hide hold at the top. The routed
# SDC loses its set_driving_cell lines, because write_timing_model counts a
# port's driver into every arc (up to 52 ps on the fill data inputs' setup
# and hold). An unchanged view keeps its file and time, because ORFS redoes
# the top from synthesis for a newer lane Liberty, as it did after run
# top_19's detailed routing.
LANE_ABSTRACT_STAGE ?= 6_final
LANE_VIEW_VARIANT   ?= base
LANE_VIEWS := $(LANE_BUILD)/views
LANE_ABSTRACT_WORK := $(LANE_BUILD)/results/asap7/ldc_lane/abstract

.PHONY: lane-abstract
lane-abstract:
	rm -rf $(LANE_ABSTRACT_WORK)
	mkdir -p $(LANE_VIEWS) $(LANE_ABSTRACT_WORK)
	cd $(LANE_ABSTRACT_WORK) && \
	  ln -sfn ../$(LANE_VIEW_VARIANT)/$(LANE_ABSTRACT_STAGE).odb $(LANE_ABSTRACT_STAGE).odb && \
	  if [ -f ../$(LANE_VIEW_VARIANT)/$(LANE_ABSTRACT_STAGE).spef ]; then \
	    ln -sfn ../$(LANE_VIEW_VARIANT)/$(LANE_ABSTRACT_STAGE).spef $(LANE_ABSTRACT_STAGE).spef; fi && \
	  sed '/^set_driving_cell /d' ../$(LANE_VIEW_VARIANT)/$(LANE_ABSTRACT_STAGE).sdc > $(LANE_ABSTRACT_STAGE).sdc
	for corner in slow fast typical; do \
	  $(call orfs,ldc_lane,$(DONT_USE_PLACE),FLOW_VARIANT=abstract ABSTRACT_SOURCE=$(LANE_ABSTRACT_STAGE) CORNERS=$$corner do-generate_abstract) || exit 1; \
	  cmp -s $(LANE_ABSTRACT_WORK)/ldc_lane_$$corner.lib $(LANE_VIEWS)/ldc_lane_$$corner.lib || \
	    cp $(LANE_ABSTRACT_WORK)/ldc_lane_$$corner.lib $(LANE_VIEWS)/; \
	done
	cmp -s $(LANE_ABSTRACT_WORK)/ldc_lane.lef $(LANE_VIEWS)/ldc_lane.lef || \
	  cp $(LANE_ABSTRACT_WORK)/ldc_lane.lef $(LANE_VIEWS)/

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------
.PHONY: top-synth top-floorplan top-place top-legal

top-synth:
	$(call orfs,ldc_top,$(DONT_USE_SYNTH),synth)
	$(OPENROAD) -python -exit flow/top_floorplan.py $(TOP_RESULTS)/1_synth.odb $(TOP_BUILD)/floorplan
	cp $(TOP_BUILD)/floorplan/ldc_top.power.toml signoff/ldc_top.power.toml

top-floorplan: top-synth
	$(call orfs,ldc_top,$(DONT_USE_PLACE),TNS_END_PERCENT=5 floorplan)

top-place: top-floorplan
	$(call orfs,ldc_top,$(DONT_USE_PLACE),$(TOP_RESULTS)/3_3_place_gp.odb)

top-legal: top-place
	$(call orfs,ldc_top,$(DONT_USE_PLACE),place)

# ----------------------------------------------------------------------------
# Reports and picture of a placed stage
# ----------------------------------------------------------------------------
TOP_STAGE ?= 3_5_place_dp

.PHONY: top-report top-image top-repair
top-report:
	$(call orfs,ldc_top,$(DONT_USE_PLACE),run RUN_SCRIPT=$(LDC_ROOT)/flow/place_report.tcl \
	  RUN_LOG_NAME_STEM=$(TOP_STAGE)_report LDC_STAGE=$(TOP_STAGE))

top-image:
	$(OPENROAD) -python -exit flow/layout_shapes.py $(TOP_RESULTS)/$(TOP_STAGE).odb $(TOP_BUILD)/$(TOP_STAGE).json
	$(PYTHON_EXE) flow/layout_image.py $(TOP_BUILD)/$(TOP_STAGE).json $(TOP_BUILD)/$(TOP_STAGE).png

top-repair:
	$(call orfs,ldc_top,$(DONT_USE_PLACE),TNS_END_PERCENT=10 do-3_place.sdc do-3_6_place_repair_timing)

# ----------------------------------------------------------------------------
# Clock tree, routing and GDS
# ----------------------------------------------------------------------------
.PHONY: top-cts top-grt top-route top-final
top-cts: top-legal
	$(call orfs,ldc_top,$(DONT_USE_PLACE),cts)

top-grt: top-cts
	$(call orfs,ldc_top,$(DONT_USE_PLACE),grt)

top-route: top-grt
	$(call orfs,ldc_top,$(DONT_USE_PLACE),route)

top-final: top-route
	$(call orfs,ldc_top,$(DONT_USE_PLACE),finish)

# ----------------------------------------------------------------------------
# ECO on the routed top
# ----------------------------------------------------------------------------
# Sign-off and the project's checks take the first round, as on the lane.
# top-eco starts from the routed database as it stands, without asking ORFS
# for it again, because new lane views would make ORFS redo the top.
TOP_ECO_FROM    ?= base
TOP_ECO_VARIANT ?= eco
TOP_ECO_SPEF    ?=
# The top's round aims 30 ps past met, because its own slack read 20 to
# 36 ps high against the extraction of its routed result in runs top_13 and
# top_14, both rounds (flow/rules/eco.tcl).
top-eco: ECO_SETUP_MARGIN ?= 30
# Three repair passes at most, as on the lane. Each pass routes and extracts
# the whole top again (about 30 minutes), and the second pass of runs top_19
# and top_20 still left 9.3 and 11.8 ps of setup and 16 slew pins.
top-eco: ECO_PASSES ?= 3
# Input capture registers that miss setup move to later leaves of their
# tree in each pass (flow/rules/late_sinks.tcl).
top-eco: ECO_LATE_SINKS ?= 1
# Nets over the slew aim in each pass's extraction get a buffer halfway
# (flow/rules/slew_nets.tcl), because the repair's estimate reads their
# slew short.
top-eco: ECO_SLEW_NETS ?= 1

.PHONY: top-eco
top-eco:
	$(call eco_round,ldc_top,$(TOP_ECO_FROM),$(TOP_ECO_VARIANT),$(TOP_ECO_SPEF))

TOP_FINAL_VARIANT ?= eco
TOP_FINAL   := $(TOP_BUILD)/results/asap7/ldc_top/$(TOP_FINAL_VARIANT)
TOP_ECO_GDS := $(TOP_BUILD)/results/asap7/ldc_top/eco/6_final.gds

$(TOP_ECO_GDS): $(TOP_RESULTS)/6_final.odb $(LDC_ROOT)/flow/rules/eco.tcl
	$(MAKE) --no-print-directory top-eco

# Memories placed off the M4 pitch (run top_09) moved onto it before routing
.PHONY: top-memory-tracks
top-memory-tracks:
	$(OPENROAD) -python -exit flow/top/memory_tracks.py $(TOP_RESULTS)/5_1_grt.odb $(TOP_RESULTS)/5_1_grt.odb
