# ============================================================================
# handoff.mk : hand-off views of the lane and the top
# ============================================================================

VIEWS_ROOT      := $(LDC_ROOT)/build/views
HANDOFF_VARIANT := handoff
HANDOFF_MODES   := func shift
# ORFS corner and hand-off name
HANDOFF_CORNERS := slow:SS typical:TT fast:FF

# The top's configuration names no typical Liberty
TOP_TYPICAL_LIBS = 'TYPICAL_LIB_FILES=$$(TC_NLDM_LIB_FILES) $$(TOP_MACRO_LIBS) $$(LANE_VIEWS)/ldc_lane_typical.lib'

# ----------------------------------------------------------------------------
# Views of one level
# ----------------------------------------------------------------------------
# $(call handoff_views,DESIGN,ROUTED,OUT,ORFS_VARS) writes every view of
# DESIGN from the routed results folder ROUTED into OUT. The work folder is
# an ORFS variant of its own to keep the routed database's folder clean.
#
# The Liberty views are written from the routed SDC without its
# set_driving_cell lines, because write_timing_model would count a port's
# driver into every arc. Each corner gets its own session, because with
# several corners loaded the fast view takes the slow clock-to-output.
define handoff_views
	for file in 6_final.odb 6_final.gds 6_final.sdc; do \
	  test -f $(2)/$$file || { echo "missing $(2)/$$file"; exit 1; }; \
	done
	rm -rf $(3) $(LDC_ROOT)/build/flow/$(1)/results/asap7/$(1)/$(HANDOFF_VARIANT)
	mkdir -p $(3) $(LDC_ROOT)/build/flow/$(1)/results/asap7/$(1)/$(HANDOFF_VARIANT)
	cp $(2)/6_final.gds $(3)/$(1).gds

	$(call orfs,$(1),$(DONT_USE_PLACE),FLOW_VARIANT=$(HANDOFF_VARIANT) CORNERS=slow \
	  run RUN_SCRIPT=$(LDC_ROOT)/flow/handoff_netlist.tcl RUN_LOG_NAME_STEM=handoff_netlist \
	  LDC_SOURCE=$(2)/6_final.odb LDC_VIEWS=$(3) $(4))

	cd $(LDC_ROOT)/build/flow/$(1)/results/asap7/$(1)/$(HANDOFF_VARIANT) && \
	  ln -sfn $(2)/6_final.odb 6_final.odb && \
	  ln -sfn $(3)/$(1)_SS.spef 6_final.spef && \
	  sed '/^set_driving_cell /d' $(2)/6_final.sdc > 6_final.sdc
	for pair in $(HANDOFF_CORNERS); do \
	  corner=$${pair%:*}; name=$${pair#*:}; \
	  $(call orfs,$(1),$(DONT_USE_PLACE),FLOW_VARIANT=$(HANDOFF_VARIANT) ABSTRACT_SOURCE=6_final \
	    CORNERS=$$corner $(4) do-generate_abstract) || exit 1; \
	  mv $(LDC_ROOT)/build/flow/$(1)/results/asap7/$(1)/$(HANDOFF_VARIANT)/$(1)_$$corner.lib $(3)/$(1)_$$name.lib; \
	  cp $(LDC_ROOT)/build/flow/$(1)/logs/asap7/$(1)/$(HANDOFF_VARIANT)/generate_abstract.log \
	    $(LDC_ROOT)/build/flow/$(1)/logs/asap7/$(1)/$(HANDOFF_VARIANT)/generate_abstract_$$name.log; \
	done
	cp $(LDC_ROOT)/build/flow/$(1)/results/asap7/$(1)/$(HANDOFF_VARIANT)/$(1).lef $(3)/$(1).lef

	for mode in $(HANDOFF_MODES); do \
	  for pair in $(HANDOFF_CORNERS); do \
	    corner=$${pair%:*}; name=$${pair#*:}; \
	    $(call orfs,$(1),$(DONT_USE_PLACE),FLOW_VARIANT=$(HANDOFF_VARIANT) CORNERS=$$corner \
	      run RUN_SCRIPT=$(LDC_ROOT)/flow/handoff_sdc.tcl RUN_LOG_NAME_STEM=handoff_sdc_$${mode}_$$name \
	      LDC_SOURCE=$(2)/6_final.odb LDC_SPEF=$(3)/$(1)_$$name.spef LDC_MODE=$$mode LDC_CORNER=$$name \
	      LDC_SDC_OUT=$(3)/$(1)_$${mode}_$$name.sdc \
	      LDC_PORTS_OUT=$(LDC_ROOT)/build/flow/$(1)/results/asap7/$(1)/$(HANDOFF_VARIANT)/$${mode}_$$name.ports \
	      $(4)) || exit 1; \
	  done; \
	done
endef

.PHONY: views-lane views-top views
views-lane:
	$(call handoff_views,ldc_lane,$(LANE_FINAL),$(VIEWS_ROOT)/lane,)

views-top:
	$(call handoff_views,ldc_top,$(TOP_FINAL),$(VIEWS_ROOT)/top,$(TOP_TYPICAL_LIBS))

views: views-lane views-top

# ----------------------------------------------------------------------------
# Read-back check
# ----------------------------------------------------------------------------
# Top timed with the lane views its Liberty was written with
.PHONY: check-views check-views-lane check-views-top
check-views-lane:
	$(PYTHON_EXE) scripts/check_views.py --level lane --design ldc_lane \
	  --views $(VIEWS_ROOT)/lane --routed $(LANE_FINAL)/6_final.odb \
	  --work $(LANE_BUILD)/results/asap7/ldc_lane/$(HANDOFF_VARIANT)

check-views-top:
	$(PYTHON_EXE) scripts/check_views.py --level top --design ldc_top \
	  --views $(VIEWS_ROOT)/top --routed $(TOP_FINAL)/6_final.odb \
	  --work $(TOP_BUILD)/results/asap7/ldc_top/$(HANDOFF_VARIANT) \
	  --block-views $(LANE_VIEWS)

check-views:
	@failed=0; \
	$(MAKE) --no-print-directory check-views-lane || failed=1; \
	$(MAKE) --no-print-directory check-views-top || failed=1; \
	exit $$failed

# ----------------------------------------------------------------------------
# Integration note figures
# ----------------------------------------------------------------------------
# One file for each corner beside the top's views (flow/handoff_figures.tcl)
.PHONY: figures-top
figures-top:
	test -f $(VIEWS_ROOT)/top/ldc_top_SS.spef || { echo "missing the top's views"; exit 1; }
	for pair in $(HANDOFF_CORNERS); do \
	  corner=$${pair%:*}; name=$${pair#*:}; \
	  $(call orfs,ldc_top,$(DONT_USE_PLACE),FLOW_VARIANT=$(HANDOFF_VARIANT) CORNERS=$$corner \
	    run RUN_SCRIPT=$(LDC_ROOT)/flow/handoff_figures.tcl RUN_LOG_NAME_STEM=handoff_figures_$$name \
	    LDC_SOURCE=$(TOP_FINAL)/6_final.odb LDC_SPEF=$(VIEWS_ROOT)/top/ldc_top_$$name.spef \
	    LDC_CORNER=$$name LDC_FIGURES_OUT=$(VIEWS_ROOT)/top/figures_$$name.txt \
	    $(TOP_TYPICAL_LIBS)) || exit 1; \
	done
